Outline at 1.6 to 1 and the new freeze
=======================================

The die of the signed-off layout of commit f2583f0 was 335.016 by 213.84 um (1.567 to 1), although its core was
1.599 to 1, because the margins were 3.456 um at the sides and 4.32 um at top and bottom. The die is the outline of
the macro's LEF, and the chip reserves a 1.6 to 1 slot for it. The margins are now 3.456 and 2.16 um, in the core's
ratio. At the same time the RTL lost the skid entry in front of slice stage 1, which could never load (record
"Slice stage-1 skid entry"), and the outline was derived again from the netlist of that RTL (commit 2efbac3).

The floorplan check now holds the die ratio as well as the core's, within 1%. On the previous layout's DEF it fails::

    FAIL die is 335.016 x 213.840 um, ratio 1.567, not within 1% of 1.6
    die 335.016 x 213.840 um, ratio 1.567

The new layout was built with ``make synth pnr-final pnr-timing`` at commit edc2d8c and judged by a whole sign-off run
(``signoff run signoff/kyllini_sde.toml``, without ``--record``). Every check passed but ``record``, whose only miss
was the die area against the old runs/signoff.csv::

    fail die_area_um2: 70147, recorded as 71640 (within 1.43e+03)

.. list-table::
   :header-rows: 1

   * - Figure
     - f2583f0 (sixth whole run)
     - edc2d8c (this run)
   * - Synthesized cells, registers
     - 51,272, 17,863
     - 51,092, 17,837
   * - Core, die
     - 328.104 x 205.2 um, 335.016 x 213.84 um
     - 327.888 x 205.2 um, 334.8 x 209.52 um
   * - Die area (goal at most 71,640 um2)
     - 71,640 um2
     - 70,147 um2
   * - Setup, func SS
     - +30.6 ps
     - +44.2 ps
   * - Hold, func FF
     - +9.8 ps
     - +5.5 ps
   * - Guide port to slice, flow's final report at SS
     - +29.7 ps (``lum_tuser`` to ``slice.stale_release``)
     - +51.9 ps (same endpoint), +52.5 ps (``slice.lum_tready``)
   * - Placed cells
     - 64,131
     - 64,098
   * - IR drop, VDD (estimate)
     - 1.75%
     - 1.88%
   * - Lines, branches covered
     - 99.6%, 99.4%
     - 100%, 100%

Removing the skid entry took its term out of ``port_free``, which fed ``lum_tready`` and ``stale_release`` from the
accept logic of the same cycle. The guide port's worst path into slice gained 22 ps, and slice no longer holds the
worst setup path. At sign-off that path now runs from ``tile_control.merge_buffer_delay[2][2]`` to
``splat_merge.read_record[105]``. The guide-port figures come from one timing session on each layout's final database
with the func constraints at SS, because sign-off's setup report lists only the worst paths.

Hold at FF fell to +5.5 ps on a scan shift path in blur (``written[4]`` to ``written[12]``, SI pin). The next layout
restitches the chains by clock gate (record "Scan links and hold buffers") and recovers leakage after the ECO.
