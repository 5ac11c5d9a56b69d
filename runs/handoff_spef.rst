Hand-off SPEF against sign-off's extraction
===========================================

Up to release 1.1 the hand-off SPEF was the layout flow's own extraction (``flow/scripts/extract.tcl``, the layout
tool's ``extract_parasitics`` on the final database with ``rcx_patterns.rules``). Sign-off extracts the same layout
again, and the two did not agree. ``scripts/spef_compare.py`` compared the release 1.1 flow SPEF with sign-off's
``parasitics/SS.spef`` of the recorded release 1.1 run, net by net:

.. code-block:: text

    nets: 63294 under test, 63264 in the reference, 63264 in both
    total capacitance: 153.2 pF against 144.4 (+6.11%)
    grounded capacitance: 86.49 pF against 55.91 (+54.70%)
    coupling capacitance: 66.7 pF against 88.46 (-24.59%)
    resistance: 2.719e+07 ohm against 2.76e+07 (-1.50%)
    resistors: 783113 against 621770
    per net: median difference 14.36%, 11.4% of nets within 5%
      _018178_: 0.01386 against 0.01755 (-21.0%), grounded 0.00795 against 0.00955, resistors 36 against 10
      _019564_: 0.02019 against 0.01761 (+14.7%), grounded 0.01335 against 0.00963, resistors 80 against 28
    FAIL SPEF comparison: total capacitance +6.11%, more than 1%; 11.4% of nets within 5%, fewer than 95%

Cause
-----

Sign-off's run folder keeps its extraction script. It reads the final DEF with the platform's LEFs into OpenROAD,
sets the via resistances (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), selects model 0 of
``rcx_patterns.rules`` with ``define_process_corner`` and runs ``extract_parasitics`` with its defaults (coupling
threshold 0.1 fF, merge resistance 50 ohm). Each setting was tried in turn on the layout tool's extractor, one
extraction each, with the result compared as above:

.. list-table::
   :header-rows: 1

   * - Layout tool's extraction
     - Total capacitance against sign-off's
   * - flow as it was (final database)
     - +6.11%
   * - sign-off's via resistances and ``define_process_corner -ext_model_index 0``
     - +6.11%
   * - the same, from the final DEF and the platform's LEFs instead of the database
     - +6.11%
   * - ``-coupling_threshold 0.1``, ``-max_res 50``, ``-cc_model 10 -context_depth 5``, ``-cc_model 20``
     - +6.11% each
   * - each of the four older extraction engines that the tool can select (``tools/README.rst``)
     - +5.60% to +6.11%

Rules, model, coupling threshold, via resistance and input were then all the same as sign-off's, and the difference
stayed. It lies in the layout tool's extraction engine: it splits each net into about a quarter more resistors, grounds
a larger share of the coupling, and reads 6% more capacitance in all. The via resistances were already in the flow's
database, since the platform's RC settings set them, and resistance differs by 1.5% only. None of the tool's options
removes the difference, so the layout tool's extractor cannot produce a SPEF that agrees with sign-off's.

Fix
---

The hand-off SPEF is now made by OpenROAD's extractor, as the sign-off command does, from the final DEF with the
platform's LEFs, the via resistances of the platform's RC settings and model 0 of the same rules
(``flow/scripts/extract_handoff.tcl``, ``make views``). The flow's own extraction stays as it was for the flow's timing
reports, which are therefore not the hand-off's. ``make eco-views-spef`` on the release 1.1 views:

.. code-block:: text

    total capacitance: 144.4 pF against 144.4 (+0.00%)
    grounded capacitance: 55.91 pF against 55.91 (+0.00%)
    coupling capacitance: 88.46 pF against 88.46 (+0.00%)
    resistance: 2.76e+07 ohm against 2.76e+07 (+0.00%)
    per net: median difference 0.00%, 100.0% of nets within 5%
    PASS SPEF comparison

The two files differ only in their date line. The 30 nets that the layout tool's SPEF held and sign-off's did not
are input ports with no load (such as ``apb_paddr[1:0]``), which neither extraction in OpenROAD writes.

Effect on slack
---------------

Worst slack of the flat view (netlist, SPEF, plain SDC, OpenSTA, one session a mode and corner) against the recorded
release 1.1 sign-off run. In ``shift`` the release 1.1 views left the registers behind the clock gates untimed, and the
release 1.2 figure leaves out the paths from ``scan_en``, which sign-off holds at 1 (``runs/views_readback.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off
     - Flow SPEF (release 1.1 views)
     - Hand-off SPEF (release 1.2 views)
   * - setup, ``func``, SS
     - 31.634 ps
     - 31.038 ps
     - 31.634 ps
   * - hold, ``func``, SS
     - 23.485 ps
     - 23.484 ps
     - 23.199 ps
   * - setup, ``func``, FF
     - 166.190 ps
     - 166.596 ps
     - 166.101 ps
   * - hold, ``func``, FF
     - 2.768 ps
     - 3.622 ps
     - 2.643 ps
   * - hold, ``shift``, FF
     - 2.768 ps
     - 10.138 ps
     - 2.643 ps

Every figure is now within 0.3 ps of sign-off's, against up to 0.85 ps before. The remaining hold differences of
0.1 to 0.3 ps were not traced. The SRAM paths rest on the macros' typical-only views, so these figures are estimates
where they involve them.
