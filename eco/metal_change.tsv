# revision B1 on revision B's nets: one new cell a line (register, kind, pin=net, with new:NAME for a net that the
# change adds), then the existing pins that move to a new net
cell	depth_stall_event.ready_n	nand2	A=net165	B=_055244_	Y=new:depth_stall_ready_n
cell	depth_stall_event.next	nor2	A=new:depth_stall_ready_n	B=net5889	Y=new:depth_stall_next
cell	depth_stall_event	dff	D=new:depth_stall_next	QN=new:depth_stall_event_n
cell	depth_stall_event.true	inv	A=new:depth_stall_event_n	Y=new:depth_stall_event
cell	tile_control.events_pending[3].keep	nor2	A=_054092_	B=new:events_pending_3_n	Y=new:events_pending_3_keep
cell	tile_control.events_pending[3].next_n	oai21	A1=new:depth_stall_event	A2=new:events_pending_3_keep	B=net472	Y=new:events_pending_3_next_n
cell	tile_control.events_pending[3]	dff	D=new:events_pending_3_next_n	QN=new:events_pending_3
cell	tile_control.events_pending[3].pending_n	inv	A=new:events_pending_3	Y=new:events_pending_3_n
cell	status_crossing.hold_data[19].next	ao22	A1=_054092_	A2=new:events_pending_3	B1=_054093_	B2=new:hold_data_19	Y=new:hold_data_19_next
cell	status_crossing.hold_data[19]	dff	D=new:hold_data_19_next	QN=new:hold_data_19_n
cell	status_crossing.hold_data[19].true	inv	A=new:hold_data_19_n	Y=new:hold_data_19
cell	status_crossing.destination_data[19].next	ao22	A1=_054048_	A2=new:hold_data_19	B1=_054049_	B2=new:destination_data_19	Y=new:destination_data_19_next
cell	status_crossing.destination_data[19]	pdff	D=new:destination_data_19_next	QN=new:destination_data_19_n
cell	status_crossing.destination_data[19].true	inv	A=new:destination_data_19_n	Y=new:destination_data_19
cell	apb_registers.status[3].set	nor2	A=new:destination_data_19_n	B=_017752_	Y=new:status_3_set
cell	apb_registers.status[3].clear_n	nand2	A=net16	B=_023320_	Y=new:status_3_clear_n
cell	apb_registers.status[3].next_n	aoi21	A1=new:status_3	A2=new:status_3_clear_n	B=new:status_3_set	Y=new:status_3_next_n
cell	apb_registers.status[3].next	nor2	A=_054029_	B=new:status_3_next_n	Y=new:status_3_next
cell	apb_registers.status[3]	pdff	D=new:status_3_next	QN=new:status_3_n
cell	apb_registers.status[3].true	inv	A=new:status_3_n	Y=new:status_3
cell	apb_registers.prdata[3].old_n	inv	A=_053967_	Y=new:prdata_3_old_n
cell	apb_registers.prdata[3].next	oai21	A1=new:status_3_n	A2=_053955_	B=new:prdata_3_old_n	Y=new:prdata_3_next
cell	apb_registers.prdata[8].paddr_3_n	inv	A=net4	Y=new:paddr_3_n
cell	apb_registers.prdata[8].info	nor2	A=_023317_	B=new:paddr_3_n	Y=new:info_word
cell	apb_registers.prdata[8].next_n	aoi21	A1=_053956_	A2=new:info_word	B=_053973_	Y=new:prdata_8_next_n
cell	apb_registers.prdata[8].next	inv	A=new:prdata_8_next_n	Y=new:prdata_8_next
move	apb_registers.prdata[3]$_SDFF_PP0_	D	new:prdata_3_next
move	apb_registers.prdata[8]$_SDFF_PP0_	D	new:prdata_8_next
