Run 11: spare cells, the frozen start of release 1.2 and the scan-input repeaters
==================================================================================

Run 11 built the release RTL (fb87f43) from an empty build folder with the
flow of commit 2397ff4, stage by stage at eight threads::

   make flow-place flow-cts flow-grt flow-route flow-final FLOW_CORES=8

It added two things to release 1.1's flow. First, flow/spare_cells.tcl runs
after the power grid and places 62 clusters of ten spare cells, 620 cells in
all, fixed and marked do-not-touch (*Nidd-CMSRX integration*, Spare cells).
Second, the scan restitch removes the buffers below a scan_in port that drive
nothing once the chains are stitched again. Each chain joins its port after
the port's first buffer, and where repair had put a second repeater on the
old route to the first flop, that repeater was left without a load (wire4319,
wire4321 and wire4323 in release 1.1). In run 11 the restitch reported::

   scan_restitch: removed 3 repeaters left without a load on the scan inputs: wire4314 wire4316 wire4318

The spare script reported::

   spare_cells: 62 clusters of 10 cells, 620 cells, 4.81 um wide; 34 grid points on a macro, halo or lane strip

The spares were read back from the databases after the floorplan, the clock
trees and global routing. Every one kept its master, place, orientation,
fixed status and do-not-touch mark, and every input stayed on its
cluster's tie net. The clock gate upsizing still upsized the design's 50
gates and no spare, and check_floorplan.py found 11,483 of 11,483 flops on
chains and none of the 62 spare flops.

Sign-off checks
---------------

Before the run, the spares were added to a copy of run 10's final database
(placement overlaps aside) to see which logic checks object to them:
structure (7 of 7), equiv (6 of 6), crossings (8 of 8) and rtl (6 of 6)
passed with no new entry. The early run on run 11's placed database passed
constrained, exceptions, sdc and the tap rule, and frozen (4 of 4) and
structure passed on it too.

The frozen start (signoff/release_1_1_start.def) was written from run 10's
6_final.odb by ``make flow-release-start``. Run 10's database passes the
frozen check against it (4 of 4). A copy with u_chest.u_estimate1.u_macro
moved 1.08 um east fails it::

   fail placement: 1 changes: u_chest.u_estimate1.u_macro (was 55.944 2.16 R0, is 57.024 2.16 R0)

and a copy with ahb_haddr[3] moved 2.16 um east fails pins and pin_order.

On run 11's final database the sign-off was run without the function group
and the views::

   signoff run signoff/cmsrx.toml --only gatesim,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,record -j 8 --out build/signoff/run11

It ended ``SIGNOFF FAIL cmsrx: 22 passed; failed: goals, record``. These
checks passed: gatesim (24 of 24), rtl (6 of 6), routing, placement, grid, structure, macros, equiv, crossings,
frozen (4 of 4), electrical, parasitics, slack (36 of 36), corners, lvs,
exceptions, clocks, constrained, sdc, power, ir and drc. Antenna is not
applicable (the kit has no antenna rules). Two checks failed:

- goals failed because bench_chips_per_cycle comes from the bench check,
  which this selection left out.
- record failed on one figure, ``fail excepted_endpoints: 1864, recorded as
  1870``. The early run on run 11's placed database gave 1,864 too, so the
  change is present before the restitch. Its cause was not found.

The frozen check reported 61,339 cells added and none removed, resized or
moved against the start, which holds only the macros. No check needed a
new [[allow]], [[inserted]] or except entry for the spares. The own scan
check (``make check-scan`` on 6_final.odb) passed: 16 chains and 11,483
stages shift, with the 62 spare flops on none of them.

The flow's shift-mode script (flow/shift_mode.tcl) sets a case of 1 on every
scan flop's SE pin, and STA warns 62 times in each shift session
(STA-1521) that the spare flops' tied-low SE pins differ. The warning changes
no timing, and the sign-off's shift constraints set the case on the scan_en
port instead.

Figures
-------

Sign-off slacks rest on the SRAMs' typical-only timing views at SS and FF,
so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.1)
     - Run 11
   * - Utilization at the floorplan, without and with taps (check_floorplan.py)
     - 52.98%, 53.41%
     - 53.26%, 53.69%
   * - Design area after detailed placement
     - 15,200 um2
     - 15,281 um2
   * - Func setup / hold at SS before the ECO stage (flow, extracted)
     - +13.5 ps (run 7)
     - +23.4 / +29.4 ps
   * - Func hold at FF before the ECO stage (flow, extracted)
     - +4.1 ps (run 7)
     - +4.3 ps
   * - ECO swaps, func setup / hold at SS and FF after them (flow)
     - 18
     - 16; +33.8 ps setup at SS, +8.0 ps hold at FF
   * - Global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - Func setup / hold at SS (sign-off)
     - +33.6 / +27.7 ps
     - +33.8 / +33.2 ps
   * - Func hold at TT / FF (sign-off)
     - +16.4 / +8.1 ps
     - +17.1 / +8.0 ps
   * - Shift setup at SS, hold at SS / TT / FF (sign-off)
     - +278.8; +27.7 / +16.4 / +8.1 ps
     - +280.3; +32.8 / +17.1 / +8.0 ps
   * - Logic cells, SLVT share (checks/slvt_share.tcl on 6_final.odb)
     - 60,971, 10.8%
     - 61,339, 10.7%
   * - Spare cells
     - none
     - 620 in 62 clusters
   * - Hold buffers in the final database
     - 2,506
     - 2,242

What was not run
----------------

The lock, design, bench, coverage, mutants and size checks were not run,
since the RTL, bench and synthesized netlist are release 1.1's and unchanged. The own checks other than
check-scan and check-slvt, the views, their readback and the rebuilt check
were not run. The placement of the spares was chosen once, on a grid of 8 by
12, and its effect on routing near the clusters was judged only by the
router's count of violations (0).
