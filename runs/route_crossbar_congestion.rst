Crossbar congestion over the inner banks
========================================

The first global route of the placed design overflowed on M6 over the inner
bank stacks, where the crossbar runs from each pin channel to the engine
column. Every figure below is from one synthesized netlist (50,234 cells),
taken through placement, or through the clock tree where stated, with only the
named setting changed. Overflow counts the tracks over the adjusted capacity.

Cause
-----

Over a bank only M5, M6 and M7 are free, so every horizontal crossing runs on
M6. At the west inner bank 1,793 nets crossed the cut at x = 127 um with all
their pins above the banks' lower edge, against about 2,600 M6 tracks over the
168 um stack. They did not spread over that height: 481 of them had their box
centre between y = 120 and 130 um, where the two banks of a column meet and
M6 offers about 130 tracks. The placer puts the bank-select logic of each
column at that junction, and pulled read registers of the upper banks there,
up to 65 um from their macro pins::

    _017758_  buffer[1].bank[0] rd_out[60] at (110.9, 125.5)  ->  read_data[60] at (105.5, 61.3)
    _005853_  OA332 mux in the west channel at (108.2, 120.4)  ->  bank 3 read registers at (159.7, 118.5)

The global router detoured 773 of the 1,793 crossings by more than half their
box (a 38 um crossing at y = 103 um was routed in 218 um), and setup as routed
fell to -353 ps. The last overflow sat at the pin edges of the inner banks and
at the junction, where the channel's vertical traffic turns onto the banks and
where the core grid puts a supply via stack on every row under an M7 stripe
that falls beside the macro's edge.

Fix
---

* The pin channels are 30 um wide instead of 18, which gives the channel's
  vertical traffic room and spreads its cells (the engine column narrows from
  36.8 to 30.1 um).
* The upper and lower banks of each column stand 8 um apart, and the rows in
  that gap are removed over the banks and their halos. The gap is a routing
  corridor at the junction height with M2 and M4 free of cells, rails and via
  stacks. The south band shrinks from 36.7 to 29.2 um.
* The channel cells at each corridor mouth are held to 40% density.
* Global routing keeps back 25% of M2 to M4, 15% of M5 and M7 and 10% of M6,
  since M6 carries only straight runs over the banks and no cell pins.

Two other candidates were tried and dropped. A stack on every sixteenth SRAM
supply row instead of every eighth gave 2,207 tracks against 1,857 (noise of
placement is larger than the gain). Regions that held each bank's port cells
in the channel beside its macro drove the bank-select logic into the engine
column's middle and overflowed by 127,087 tracks.

Figures
-------

===========================================  =========  ===========  ==================
Floorplan and global route settings          Stage      Overflow     Setup as routed
===========================================  =========  ===========  ==================
18 um channel, 25% on M2 to M7 (first plan)  placement  1,857        not timed
24 um channel                                placement  1,110        not timed
24 um channel, 15% on M5 to M7               placement  121          not timed
24 um channel, 15% on M5 to M7               tree       118          -353 ps
24 um channel, 10% on M6                     tree       35           -289 ps
30 um channel, 10% on M6                     tree       29           -189 ps
24 um channel, 8 um corridor, 10% on M6      tree       143          -73 ps
30 um channel, 8 um corridor, 10% on M6      tree       94           -48 ps
as above, corridor mouths at 40%             tree       64           -64 ps
as above, corridor rows cut over the halos   tree       13           -33 ps
===========================================  =========  ===========  ==================

With the adopted floorplan the design met setup at global route after repair
(+23.5 ps, hold +10.9 ps), with 12 tracks over on 12 gcell edges, and detailed
routing ended with no violation in seven iterations (20 s). On the netlist
synthesized later (49,900 cells) the final floorplan, with the corridor on the
macros' 0.048 um grid (8.016 um), gave 17 tracks over at the first global
route, 14 after repair, and again a clean detailed route.

Open
----

About 12 to 40 gcell edges stay one track over the adjusted capacity, all at
the inner banks' pin edges and the corridor mouths, each with free tracks;
detailed routing closes them. The plan still gives the pin channel as about
18 um and the bank stacks as flush with each other, and needs the new figures.
