Static IR drop and the power grid
=================================

The first whole sign-off run (run record *First full pass at three
checkers*) measured a static drop of 11.46% on VDD and 7.15% on VSS, against
the limit of 2.4% at the workload's own power:

.. code-block:: text

   drop/VDD  11.456 % (at most 2.4), 80.2 mV at u_lanes0.u_ram (94.9, 153.024)
   drop/VSS  7.1504 % (at most 2.4), 50.1 mV at u_lanes0.u_ram (94.9, 152.64)

All figures here rest on the typical-only SRAM views and are estimates.

Cause
-----

The left map of each picture is that run (``runs/ir_vdd.png`` and
``runs/ir_vss.png``, made by ``tools/ir_map.py`` from sign-off's
``ir/NET.voltage.csv``). No cell lost less than 3.7% on VDD, even right
under a bump, and east of x = 120 um no cell lost less than 5.8%. Three
faults added up.

- The bump column at x = 177.16 um was not fed, because the VSS strap of its
  pair fell outside the core. The buffer macros and the egress, the largest
  SRAM load, hung 50 um from the nearest bump.
- The M8 and M9 straps were 1 um and 2 um wide at 12.5 um and 25 um a rail,
  so each rail had about 5 ohm a square in both directions, and a feed point
  sat 6.25 um from its bump on a strap that carried the whole bump current.
- The macros reached the grid only through the core's M5 straps at a 5.4 um
  pitch, one or two a rail over an 8.4 um lane-sum memory that draws about
  9 mA. Cells at the row ends beside the macro halos reached an M5 strap from
  one side only, over up to 5 um of 18 nm rails.

Fix
---

``flow/scripts/grid.tcl`` now derives the mesh from the bump array. M8 and M9
are VDD and VSS pairs of 2 um straps (the kit's widest) 1 um apart, every
6.25 um, placed so that under each bump row and column the VDD strap lies
1 to 3 um on one side of the bump centre and the VSS strap 0 to 2 um on the
other. The pair of the east column then fits inside the core, and every one
of the 20 bumps over the block feeds its rail. M5, M6 and M7 straps are at a
2.7 um pair pitch, and a macro grid puts M5 straps every 1.08 um over each
macro's M4 pins. ``signoff/csum.toml`` feeds each bump at one point where its
rail's M9 and M8 straps cross under the pad. *Qomolangma-CSUM design plan*,
section Power grid and IR drop, gives the alignment and the sizes.

Estimate
--------

The flow was not rerun. The first run's routed database
(``6_final_netnames.odb``) was loaded in OpenROAD, its VDD and VSS special
wiring and pins were deleted, and the new ``grid.tcl`` built the grid again
before the copy was written. The new straps overlap signal wires of the old
routing in places, which is acceptable for this estimate only. Sign-off ran
on the copy with ``--only power,ir,grid`` and a configuration of its own
that includes ``signoff/csum.limits.toml``, holds the ``[power]`` section of
``signoff/csum.toml`` and points ``files.odb`` at the copy:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 918 s
   PASS  power        5 of 5 items passed, 1275 s
   PASS  ir           2 of 2 items passed, 1524 s
   drop/VDD  1.9376 % (at most 2.4), 13.6 mV at clock_macro_u_lanes1_u_ram (88.074, 132.57)
   drop/VSS  1.9573 % (at most 2.4), 13.7 mV at clock_macro_u_lanes0_u_ram (88.074, 167.94)
   figures: power_mw=120.41

The workload power was 120.4 mW (120.6 mW in the first run, whose
parasitics came from the old grid), of which the macros are 42.1 mW.

================== ============= ============= ============= =====================
Run                Power (mW)    VDD drop      VSS drop      Feed points a rail
================== ============= ============= ============= =====================
first whole run    120.6         11.46%        7.15%         8 and 7
new grid on a copy 120.4         1.94%         1.96%         10
================== ============= ============= ============= =====================

The right map of each picture is the new grid. The worst cells are still the
macro clock buffers at the row ends in front of the lane-sum pair, now
0.44% below the limit.

Both pictures were made from the two runs' sign-off folders with

.. code-block:: text

   python3 tools/ir_map.py runs/ir_vdd.png FIRST/ir/VDD.voltage.csv NEW/ir/VDD.voltage.csv \
     --net VDD --def NEW/layout/final.def --config signoff/csum.toml

and the same for VSS.

Before the sign-off run, the steps of the design were compared with
``analyze_power_grid`` on the same copy, with sign-off's layer resistances
and each instance's power from the first run. Its figure for the final grid
equalled sign-off's.

=================================================================== ========
Grid (each step adds to the one above)                               VDD drop
=================================================================== ========
2 um M8/M9 pairs every 6.25 um, east column fed, macro M5/M6/M7      3.11%
straps, core M5 and M6 at 5.4 um, M7 at 10.8 um
M7 at 5.4 um, macro grid without halo                                2.95%
M5 at 2.7 um                                                         2.21%
M6 and M7 at 2.7 um, macro grid of M5 only at 1.08 um, halo kept     1.94%
=================================================================== ========

The first step gave 3.11% on VSS as well, and the last 1.96%.

Floorplan
---------

``make floorplan FLOW_VARIANT=ir`` ran synthesis and the floorplan with the
new ``grid.tcl`` in a build folder of its own. pdngen gave no error and two
kinds of warning. PDN-0110 (28 times) leaves out the M4 to M5 vias of the
macro strap that overhangs the east end of ``u_context``'s pins, and
PDN-0195 (5 times) drops the M2 to M5 stacks of one VSS rail that touches
the top of ``u_crcres``'s halo. The first grid gave neither. Both cost a few
vias out of thousands and were left, since the estimate above includes them.

Not checked
-----------

- No placement, routing, DRC or LVS has run with the new grid. The strap
  widths and via cut pitches on M5, M6, M7 and M9 are those of the first
  grid, which passed DRC, but M8 is now 2 um wide (1 um before), and the
  denser straps take 14% of M5 tracks (36% over macros), 28% of M6 and 28%
  of M7, against 7%, 14% and 7% before. A global route has to confirm the
  routing room.
- Each bump is one 2 um feed point. A pad feeds every strap of its rail
  under it, so the real drop is lower, but by how much depends on the pad
  size that chip integration chooses.
- The drop of the chip's own grid and package comes on top. The block takes
  the whole limit, as *Qomolangma-CSUM design plan* states.
- Current density is not judged (ASAP7 has no limits).
