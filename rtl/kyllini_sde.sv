module kyllini_sde #(
  parameter int CANDIDATES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  input  logic [15:0] lum_tdata,
  input  logic [4:0]  lum_tuser,
  input  logic        lum_tlast,
  input  logic        lum_tvalid,
  output logic        lum_tready,

  output logic [31:0] dep_tdata,
  output logic [1:0]  dep_tuser,
  output logic        dep_tlast,
  output logic        dep_tvalid,
  input  logic        dep_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int RECORD_BITS = 14 * CANDIDATES + 9;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  logic core_reset;
  logic apb_reset;

  reset_synchronizer core_reset_synchronizer (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_out(core_reset)
  );

  reset_synchronizer apb_reset_synchronizer (
    .clk(pclk),
    .reset_n_in(presetn),
    .reset_out(apb_reset)
  );

  // one reset copy per unit
  logic       pixel_input_reset;
  logic       cost_reset;
  logic       splat_accumulate_reset;
  logic       splat_merge_reset;
  logic       blur_reset;
  logic       decide_reset;
  logic       slice_reset;
  logic       tile_control_reset;
  logic       crossing_core_reset;
  logic [7:0] bank_port_reset;
  logic [1:0] table_port_reset;
  logic       apb_registers_reset;
  logic       crossing_apb_reset;

  always_ff @(posedge clk) begin
    pixel_input_reset <= core_reset;
    cost_reset <= core_reset;
    splat_accumulate_reset <= core_reset;
    splat_merge_reset <= core_reset;
    blur_reset <= core_reset;
    decide_reset <= core_reset;
    slice_reset <= core_reset;
    tile_control_reset <= core_reset;
    crossing_core_reset <= core_reset;
    bank_port_reset <= {8{core_reset}};
    table_port_reset <= {2{core_reset}};
  end

  // slice also takes the synchronizer output, so that lum_tready and dep_tvalid are low from the
  // first edge after rst_n falls
  logic slice_early_reset;
  assign slice_early_reset = core_reset | slice_reset;

  always_ff @(posedge pclk) begin
    apb_registers_reset <= apb_reset;
    crossing_apb_reset <= apb_reset;
  end

  // pixel input
  logic        splat_buffer_free;
  logic        tile_start;
  logic [11:0] tile_base;
  logic [3:0]  tile_tag;
  logic        tile_base_ok;
  logic        tile_end_ok;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [6:0]  beat_x;
  logic [6:0]  beat_y;
  logic        beat_tile_end;
  logic        pix_framing_event;
  logic        base_range_event;

  pixel_input #(
    .CANDIDATES(CANDIDATES)
  ) pixel_input (
    .clk(clk),
    .rst(pixel_input_reset),
    .port_rst(core_reset),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .splat_buffer_free(splat_buffer_free),
    .tile_start(tile_start),
    .tile_base(tile_base),
    .tile_tag(tile_tag),
    .tile_base_ok(tile_base_ok),
    .tile_end_ok(tile_end_ok),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_x(beat_x),
    .beat_y(beat_y),
    .tile_end(beat_tile_end),
    .pix_framing_event(pix_framing_event),
    .base_range_event(base_range_event)
  );

  // cost
  logic                            cost_valid;
  logic [1:0][CANDIDATES-1:0][5:0] cost_values;
  logic [1:0][7:0]                 cost_luma;
  logic [6:0]                      cost_x;
  logic [6:0]                      cost_y;
  logic                            cost_tile_end;

  cost #(
    .CANDIDATES(CANDIDATES)
  ) cost (
    .clk(clk),
    .rst(cost_reset),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_x(beat_x),
    .beat_y(beat_y),
    .tile_end(beat_tile_end),
    .cost_valid(cost_valid),
    .cost_values(cost_values),
    .luma(cost_luma),
    .x(cost_x),
    .y(cost_y),
    .cost_tile_end(cost_tile_end)
  );

  // splat accumulate
  logic                             run_valid;
  logic [7:0][CANDIDATES-1:0][9:0]  run_sums;
  logic [7:0][4:0]                  run_counts;
  logic [3:0]                       run_cx;
  logic [2:0]                       run_cy;
  logic                             run_tile_end;

  splat_accumulate #(
    .CANDIDATES(CANDIDATES)
  ) splat_accumulate (
    .clk(clk),
    .rst(splat_accumulate_reset),
    .cost_valid(cost_valid),
    .cost_values(cost_values),
    .luma(cost_luma),
    .x(cost_x),
    .y(cost_y),
    .tile_end(cost_tile_end),
    .run_valid(run_valid),
    .run_sums(run_sums),
    .run_counts(run_counts),
    .run_cx(run_cx),
    .run_cy(run_cy),
    .run_tile_end(run_tile_end)
  );

  // splat merge
  logic [3:0]                  merge_bank_ce;
  logic [3:0]                  merge_bank_we;
  logic [3:0][7:0]             merge_bank_addr;
  logic [3:0][RECORD_BITS-1:0] merge_bank_wdata;
  logic [3:0]                  merge_bank_buffer;
  logic [3:0][RECORD_BITS-1:0] merge_bank_rdata;
  logic                        splat_done;

  splat_merge #(
    .CANDIDATES(CANDIDATES)
  ) splat_merge (
    .clk(clk),
    .rst(splat_merge_reset),
    .scan_en(scan_en),
    .run_valid(run_valid),
    .run_sums(run_sums),
    .run_counts(run_counts),
    .run_cx(run_cx),
    .run_cy(run_cy),
    .tile_end(run_tile_end),
    .bank_ce(merge_bank_ce),
    .bank_we(merge_bank_we),
    .bank_addr(merge_bank_addr),
    .bank_wdata(merge_bank_wdata),
    .bank_buffer(merge_bank_buffer),
    .bank_rdata(merge_bank_rdata),
    .splat_done(splat_done)
  );

  // blur
  logic                        blur_start;
  logic [3:0]                  blur_iterations;
  logic                        blur_done;
  logic [3:0]                  blur_bank_ce;
  logic [3:0]                  blur_bank_we;
  logic [3:0][7:0]             blur_bank_addr;
  logic [3:0][RECORD_BITS-1:0] blur_bank_wdata;
  logic [3:0][RECORD_BITS-1:0] blur_bank_rdata;
  logic [1:0]                  vertex_valid;
  logic [1:0][RECORD_BITS-1:0] vertex_record;
  logic [1:0][3:0]             vertex_cx;
  logic [1:0][2:0]             vertex_cy;
  logic [1:0][2:0]             vertex_b;

  blur #(
    .CANDIDATES(CANDIDATES)
  ) blur (
    .clk(clk),
    .rst(blur_reset),
    .scan_en(scan_en),
    .blur_start(blur_start),
    .blur_iterations(blur_iterations),
    .blur_done(blur_done),
    .bank_ce(blur_bank_ce),
    .bank_we(blur_bank_we),
    .bank_addr(blur_bank_addr),
    .bank_wdata(blur_bank_wdata),
    .bank_rdata(blur_bank_rdata),
    .vertex_valid(vertex_valid),
    .vertex_record(vertex_record),
    .vertex_cx(vertex_cx),
    .vertex_cy(vertex_cy),
    .vertex_b(vertex_b)
  );

  // decide
  logic [11:0]  decide_base;
  logic         decide_ok;
  logic         decide_table_we;
  logic [7:0]   decide_table_addr;
  logic [127:0] decide_table_wdata;
  logic         decide_done;

  decide #(
    .CANDIDATES(CANDIDATES)
  ) decide (
    .clk(clk),
    .rst(decide_reset),
    .scan_en(scan_en),
    .tile_base(decide_base),
    .tile_ok(decide_ok),
    .vertex_valid(vertex_valid),
    .vertex_record(vertex_record),
    .vertex_cx(vertex_cx),
    .vertex_cy(vertex_cy),
    .vertex_b(vertex_b),
    .table_we(decide_table_we),
    .table_addr(decide_table_addr),
    .table_wdata(decide_table_wdata),
    .decide_done(decide_done)
  );

  // slice
  logic         table_ready;
  logic [3:0]   table_tag;
  logic         table_release;
  logic         slice_table_ce;
  logic [7:0]   slice_table_addr;
  logic [127:0] slice_table_rdata;
  logic         lum_framing_event;

  slice slice (
    .clk(clk),
    .rst(slice_early_reset),
    .scan_en(scan_en),
    .lum_tdata(lum_tdata),
    .lum_tuser(lum_tuser),
    .lum_tlast(lum_tlast),
    .lum_tvalid(lum_tvalid),
    .lum_tready(lum_tready),
    .dep_tdata(dep_tdata),
    .dep_tuser(dep_tuser),
    .dep_tlast(dep_tlast),
    .dep_tvalid(dep_tvalid),
    .dep_tready(dep_tready),
    .table_ce(slice_table_ce),
    .table_addr(slice_table_addr),
    .table_rdata(slice_table_rdata),
    .table_shown(table_ready),
    .table_tag(table_tag),
    .table_release(table_release),
    .lum_framing_event(lum_framing_event)
  );

  // tile control
  logic        settings_load;
  logic [3:0]  settings_iterations;
  logic        status_enable;
  logic        status_start;
  logic [2:0]  status_flags;
  logic [15:0] status_tiles;
  logic        clearing;
  logic [7:0]  clear_address;
  logic [3:0]  merge_return;
  logic [1:0]  blur_select;
  logic        blur_return;
  logic [1:0]  decide_select;
  logic [1:0]  slice_select;
  logic        slice_return;

  tile_control tile_control (
    .clk(clk),
    .rst(tile_control_reset),
    .splat_buffer_free(splat_buffer_free),
    .tile_start(tile_start),
    .tile_base(tile_base),
    .tile_tag(tile_tag),
    .tile_base_ok(tile_base_ok),
    .tile_end(beat_tile_end),
    .tile_end_ok(tile_end_ok),
    .pix_framing_event(pix_framing_event),
    .base_range_event(base_range_event),
    .splat_done(splat_done),
    .merge_buffer(merge_bank_buffer),
    .blur_start(blur_start),
    .blur_iterations(blur_iterations),
    .blur_done(blur_done),
    .decide_base(decide_base),
    .decide_ok(decide_ok),
    .decide_done(decide_done),
    .table_ready(table_ready),
    .table_tag(table_tag),
    .table_release(table_release),
    .lum_framing_event(lum_framing_event),
    .settings_load(settings_load),
    .settings_iterations(settings_iterations),
    .status_enable(status_enable),
    .status_start(status_start),
    .status_flags(status_flags),
    .status_tiles(status_tiles),
    .clearing(clearing),
    .clear_address(clear_address),
    .merge_return(merge_return),
    .blur_select(blur_select),
    .blur_return(blur_return),
    .decide_select(decide_select),
    .slice_select(slice_select),
    .slice_return(slice_return)
  );

  // tile buffer crossbar, ports 4 i + k serve bank k of buffer i
  logic [7:0][RECORD_BITS-1:0] bank_read_data;

  for (genvar i = 0; i < 2; i++) begin : buffer
    for (genvar k = 0; k < 4; k++) begin : bank
      logic                   merge_request;
      logic                   blur_request;
      logic                   request_write;
      logic [7:0]             request_address;
      logic [RECORD_BITS-1:0] request_data;

      assign merge_request = merge_bank_ce[k] & (merge_bank_buffer[k] == 1'(i));
      assign blur_request = blur_bank_ce[k] & blur_select[i];
      assign request_write = clearing | (merge_request & merge_bank_we[k]) | (blur_request & blur_bank_we[k]);
      assign request_address = ({8{clearing}} & clear_address)
                               | ({8{merge_request}} & merge_bank_addr[k])
                               | ({8{blur_request}} & blur_bank_addr[k]);
      // the clear writes zeros
      assign request_data = ({RECORD_BITS{merge_request}} & merge_bank_wdata[k])
                            | ({RECORD_BITS{blur_request}} & blur_bank_wdata[k]);

      tile_bank_port #(
        .RECORD_BITS(RECORD_BITS),
        .SOURCES(3)
      ) port (
        .clk(clk),
        .rst(bank_port_reset[4*i+k]),
        .test_enable(scan_en),
        .request_enable({clearing, merge_request, blur_request}),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .read_data(bank_read_data[4*i+k])
      );
    end
  end

  for (genvar k = 0; k < 4; k++) begin : bank_return
    assign merge_bank_rdata[k] = merge_return[k] ? bank_read_data[4+k] : bank_read_data[k];
    assign blur_bank_rdata[k] = blur_return ? bank_read_data[4+k] : bank_read_data[k];
  end

  // result table crossbar
  logic [1:0][127:0] table_read_data;

  for (genvar j = 0; j < 2; j++) begin : result_table
    logic       decide_request;
    logic       slice_request;
    logic [7:0] request_address;

    assign decide_request = decide_table_we & decide_select[j];
    assign slice_request = slice_table_ce & slice_select[j];
    assign request_address = ({8{decide_request}} & decide_table_addr)
                             | ({8{slice_request}} & slice_table_addr);

    result_table_port #(
      .SOURCES(2)
    ) port (
      .clk(clk),
      .rst(table_port_reset[j]),
      .test_enable(scan_en),
      .request_enable({decide_request, slice_request}),
      .request_write(decide_request),
      .request_address(request_address),
      .request_data(decide_table_wdata),
      .read_data(table_read_data[j])
    );
  end

  assign slice_table_rdata = slice_return ? table_read_data[1] : table_read_data[0];

  // registers and crossings
  logic [3:0]  iterations;
  logic        status_load;
  logic [18:0] status_data;

  apb_registers #(
    .CANDIDATES(CANDIDATES)
  ) apb_registers (
    .pclk(pclk),
    .rst(apb_registers_reset),
    .port_rst(apb_reset),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .iterations(iterations),
    .status_load(status_load),
    .status_flags(status_data[18:16]),
    .status_tiles(status_data[15:0])
  );

  config_crossing #(
    .WIDTH(4)
  ) settings_crossing (
    .source_clk(pclk),
    .source_rst(crossing_apb_reset),
    .source_enable(1'b1),
    .source_data(iterations),
    .source_load(),
    .destination_clk(clk),
    .destination_rst(crossing_core_reset),
    .destination_load(settings_load),
    .destination_data(settings_iterations)
  );

  config_crossing #(
    .WIDTH(19)
  ) status_crossing (
    .source_clk(clk),
    .source_rst(crossing_core_reset),
    .source_enable(status_enable),
    .source_data({status_flags, status_tiles}),
    .source_load(status_start),
    .destination_clk(pclk),
    .destination_rst(crossing_apb_reset),
    .destination_load(status_load),
    .destination_data(status_data)
  );

endmodule
