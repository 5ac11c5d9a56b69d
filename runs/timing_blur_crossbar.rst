Blur crossbar paths and repair margins
======================================

Once the guide port paths were gone (``timing_guide_port.rst``), the second whole sign-off run, on the layout of
commit 734e4d4, missed setup in ``func`` at SS by 13.2 ps::

    fail setup/func/SS: -0.013174 ns (at least 0), buffer[1].bank[0].port.read_data[14]$_DFF_P_/QN to
         blur.g_lane[1].g_field[1].result[13]$_DFF_P_/D; 38 of 35949 endpoints miss, by 0.1586 ns in all

Cause
-----

The worst path leaves a read-data register in the west pin channel, crosses the bank on M5 and M6 to the engine
column, passes the lane's bank select and the 16-bit add of the blur filter, and ends in the lane's result register.
Two stages on the crossbar wire took 265 ps, because their drivers were small and the slews stayed under the Liberty
limit::

    152.0  428.2 v buffer[1].bank[0].port.read_data[14]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)   slew 102.5, 12.9 fF
    113.5  541.8 ^ _067293_/Y (OAI22x1_ASAP7_75t_R)                                       slew 176.2, 10.1 fF
    ...
   1038.9          blur.g_lane[1].g_field[1].result[13]$_DFF_P_/D                          slack -13.4

The launching register's clock also arrived 58 ps after the capturing one's.

Fixes and figures
-----------------

Each row is a full flow from the floorplan with one more change, judged on the flow's own report at SS with the
sign-off SDC.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS
     - TNS
     - Cells (final)
     - Worst endpoint
   * - none (the layout of the second sign-off run)
     - -18.3 ps
     - -382 ps
     - 62,415
     - ``blur`` result register
   * - repair before routing aims 20 ps past zero (``SETUP_SLACK_MARGIN``)
     - -13.4 ps
     - -147 ps
     - 62,635
     - ``blur`` result register
   * - as above, and data slews held to 90 ps in the flow's SDC
     - -16.5 ps
     - -96.5 ps
     - 82,251
     - ``splat_merge.write_record``

The slew limit buffered the crossbar wires, and no blur path was left among the failing ones, but it held every data
net to 90 ps and added about 19,600 buffers, a third more cells than the design's 62,600, for a worse WNS. It was
dropped. The repair margin is kept, and its layout is the one signed off last.

Sign-off of the adopted layout
------------------------------

The third whole sign-off run, on the layout of commit 8d6690e (repair margin, no slew limit), read the same paths 10 ps
better than the flow's own extraction::

    fail setup/func/SS: -0.003439 ns (at least 0), buffer[0].bank[1].port.read_data[112]$_DFF_P_/QN to
         blur.g_lane[1].g_field[8].result[13]$_DFF_P_/D; 4 of 35949 endpoints miss, by 0.007997 ns in all

A second ECO round was tried on that routed layout, with the sign-off run's own SPEF read in place of the flow's
extraction and repair aiming 10 ps past zero. Repair found 140 endpoints under the margin but resized only 8 cells,
added 426 hold buffers, and left the flow's report at -13.4 ps, so the round was not kept.

Not done
--------

A pipeline stage between the crossbar and the blur add would change the read-to-write lag of 5, which the bank
schedule needs to stay odd, so it would be 7. That change, and a useful-skew pass on the channel registers, are the
next work. The slice weight step (``slice.pick_step``) has the same margin in every run and may need its product
split over two stages.
