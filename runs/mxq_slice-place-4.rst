mxq_slice, placement for the second routed build
================================================

The fourth and fifth runs of ``make place-slice``, from the floorplan onwards. They carry the
fixes that the first sign-off asked for:

- The two macros of each column stand 2.16 um apart instead of abutted (``macros.tcl``), so
  that ``rd_out[0]`` of the upper macro can be routed. The columns span 19.44 to 105.60 um,
  centred in the core within one grid step.
- The pins are fixed where ``mxq_slice-place-3`` put them (``pins.tcl``), because the top is
  placed on that build's views. A scratch session that read the floorplan, ran ``pins.tcl`` and
  then ``place_pins`` put all 1,326 signal pins at the places, layers and widths of the first
  build's LEF, and with one position taken out the script stopped with ``FLW-0915``. The placed
  databases of both runs match that LEF in the same way. The M3 pins come out 1 nm longer
  (see ``mxq_slice-final-2``).
- ``scan_stitch.tcl`` gives every ``scan_in`` port a buffer of its own, as it already did for
  ``scan_out``, so the ECO stage finds no bare input.
- ``PLACE_DENSITY`` is 0.55 (was 0.62), to spread the datapath into the free area, and
  ``repair_design`` aims 20% under the slew and capacitance limits (``SLEW_MARGIN``,
  ``CAP_MARGIN``).

The fourth run placed the netlist of the first build (synthesis was up to date). Before its
clock tree was done, ``rtl/mxq_slice.sv`` changed (its assertions now wait for a reset of both
domains, through a flop that only the checks read), so the next ``make`` synthesized again
(41,052 cells against 41,346) and placed the new netlist in the fifth run. The fifth run is the
one that goes on.

Report lines of the fifth run (``place_summary.txt``, ``3_4_place_resized.log``,
``make check-plan-slice``)::

    setup WNS 176.2 ps  TNS 0.0 ps  (slow corner)
    hold WNS -6.3 ps  TNS -258.1 ps  (fast corner, ideal clocks)
    limit violations: slew 0, capacitance 0
    cells 40303  cell area 5150.2 um2  macro area 2809.0 um2  core 15025.9 um2  utilization 53.0% (cells and macros over the core)
    placement check: clean
    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 24 buffers in 11 nets.
          chain from scan_in[0]: 1356 flops
    check_plan mxq_slice: 28 passed, 0 failed

With the margin, the repair after global placement buffered 11 nets (14 in the fourth run)
where the first build's repair found none. The lower density made the wire about 6% longer
(global placement's HPWL 252,100 um against 238,980 um in the third run). The worst setup path
is still from ``bank_address_q`` to the write data pins of a bank 0 macro.

================================  ===========  ===========  ===========
figure                            place-3      place-4      place-5
================================  ===========  ===========  ===========
setup WNS, SS                     +184.7 ps    +142.2 ps    +176.2 ps
hold WNS, FF (ideal clocks)       -5.9 ps      -6.2 ps      -6.3 ps
slew violations                   not counted  0            0
cells                             40,302       40,587       40,303
cell area                         5,151 um2    5,178 um2    5,150 um2
global placement HPWL             238,980 um   253,488 um   252,100 um
================================  ===========  ===========  ===========

Not checked in these runs: timing with the clock tree, routing and sign-off.
