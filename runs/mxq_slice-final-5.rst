mxq_slice, fifth final database: pins by rule, port buffers beside their pins
==========================================================================

The slice again from synthesis, for the lane strip of the top and for flat timing:

* ``pins.tcl`` places every pin by rule. On the north edge the 512-bit write data stands on M3 and
  the read data on M5 at a pitch of 0.144 um over the middle 74 um, bit 0 at the west, with the
  clock in the middle and the controls on either side. On the south edge the lane interleaves write
  and read data by bit on M3 at 0.288 um, skipping the places where the top's M5 straps come down
  to the lane strip (``lane pins from x 20.205 to 104.589``). The table of 1,362 positions that the
  pin placer had written is gone.
* ``global_place.tcl`` moves every port buffer into the row beside its pin after global placement
  (``1325 port buffers moved beside their pins``), so the wire from a pin to its first cell is a
  few microns long and the view's pin load is the true one.
* The lane's budgets take the top's port buffer and strip, 480 ps in place of 450 ps, and the
  extra 30 ps of hold on the lane inputs went, since the top now has cells there.
* The ECO stage repairs slew to 296 ps and setup on the extracted wires before its hold step
  (``eco.tcl``). On the slice the slew repair cleared the 31 misses at the limit; one cell was
  added in all.

An earlier pass of this run placed the lane pins for slices at the planned x alone. The macro
placer moves slices 1 and 3 of the top 0.072 um east to put their pins on the tracks, which left
28 nm between a lane wire and a strap's via stack under those slices, so the pins were placed again
clear of both positions before routing. A later pass lost its ECO stage to the machine's memory
and was run again with the same scripts.

Flow (``make abstract-slice picture-slice``, 8 threads), report lines::

    place   setup WNS 194.4 ps  hold WNS -6.6 ps (ideal clocks)
    grt     setup WNS 69.6 ps   hold WNS 20.0 ps   slew 27
    route   setup WNS 96.0 ps   hold WNS 13.4 ps   slew 31   0 violations
    final   setup WNS 95.9 ps   hold WNS 13.5 ps   slew 0    0 violations in 5_4_eco_drc.rpt

Placement with ideal clocks now reads hold -6.6 ps where the fourth build read -32.3 ps, since the
input buffers no longer stand among their loads.

The full sign-off run (``signoff run signoff/mxq_slice.toml -j 8 --record``) passed::

    PASS  electrical   13 of 13 items passed, 184 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  drc          3 of 3 items passed, 784 s
    PASS  ir           2 of 2 items passed, 850 s
    SIGNOFF PASS mxq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===========  ===========
figure (sign-off)              final-4      final-5
=============================  ===========  ===========
setup slack                    +90.6 ps     +95.9 ps
hold slack                     +15.8 ps     +13.5 ps
worst slew at SS               319.2 ps     293.2 ps
clock latency                  204 ps       204 ps
clock skew                     25.2 ps      28.4 ps
IR drop                        0.34%        0.28%
power                          34.9 mW      35.0 mW
wire                           363,671 um   373,463 um
transposed bytes per cycle     30.06        34.93 (stream; 30.06 mixed)
=============================  ===========  ===========

The worst slew now leaves the kit update's 24 ps. Hold inside the slice keeps 13.5 ps, above the
6 ps that flat timing may take from it. Not checked here: flat timing with the top, which needs the
top routed on the new floorplan.

Rebuilt from an empty build folder
----------------------------------

The whole slice was built again from the RTL in an empty build folder (``make final-slice``, then
``make abstract-slice``, 8 threads), on the commit that adds this section. The flow's final report
gave the same figures to the last digit (setup +95.9 ps, hold +13.5 ps, 48,628 cells, 5,855.2
um\ :sup:`2`, 29 cells that the kit update bans, no router marker), and ``signoff run
signoff/mxq_slice.toml`` ended again in SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels
and faults not applicable) with the same figures as runs/signoff.csv.

Rebuilt a second time
---------------------

On a new machine, with an empty build folder, ``make final-slice`` (through the top's
``make picture-top``, which runs ``abstract-slice``) built the slice again with the flow of commit
f74f2c5 in 62 minutes at 8 threads. The final report again gave setup +95.9 ps, hold +13.5 ps,
48,628 cells and 29 banned instances, ``make picture-slice`` wrote a byte-identical
runs/mxq_slice.png, and ``signoff run signoff/mxq_slice.toml -j 6`` on this database and its GDS
ended in SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and faults not applicable), its
figures equal to runs/signoff.csv (``record`` passed). This run judges the GDS that the top reads.
