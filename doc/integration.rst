======================
Nidd-CMSRX integration
======================

``cmsrx`` is delivered as one hardened, flat ASAP7 block. You place it as a
macro, feed its supplies on M9, route its signal pins on M4 and M5 at the die
edge, and time it with its Liberty views, or flat with its netlist and SPEF.
What each port carries, beat by beat, is given in *Nidd-CMSRX interface*.


Outline and pins
================

The die is 147.366 um wide and 204.66 um tall, with its origin at the lower
left corner. The core is 143.046 um x 200.34 um and starts at (2.16, 2.16). The
AFE and the demodulator both abut the west edge, which carries the lanes and
the demodulator streams. The east edge has no pins.

Each signal pin is a rectangle 0.024 um wide on its track and 0.2 um deep,
with its outer side on the die edge. The pin-order file ``flow/pin_order.txt``
lists every pin of each edge, from the first corner named to the other. It is
the deliverable for the AFE and the demodulator, and it is the only source of
the order. On the west and south edges the pins are spaced evenly from 3 um
inside one corner to 3 um inside the other. On the north edge they are spaced
evenly from 3 um inside the west corner to core_clk at the centre, and rst_n
follows at the same pitch. Each pin is then snapped to the nearest track of its
layer, so the spacing of two neighbours can differ from the pitch by one track.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 10 8 8 12 62

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Contents, in order
   * - West
     - 151
     - M4
     - 1.324 um
     - From north to south: lane I with lclk_i at the centre of its 13 data
       pins, lane Q alike, then ``dm_chip_*``, ``dm_est_*`` and ``dm_hdr_*``,
       buses MSB first
   * - North
     - 90
     - M5
     - 0.803 um
     - From west to east: ``ahb_*``, hclk, hresetn, core_clk at the centre of
       the edge, then rst_n
   * - South
     - 35
     - M5
     - 4.158 um
     - From west to east: scan_clk, test_mode, scan_en, scan_in[0:15],
       scan_out[0:15]

The M4 tracks have a pitch of 0.048 um in y and the M5 tracks 0.048 um in x.
Every switching port has a buffer of its own next to its pin, and the clock
pins enter the block's clock muxes.


Clocks
======

The four functional clocks are unrelated to each other, and lclk_i and lclk_q share a
source but have an unknown phase to each other. Each passes a clock mux next
to its pin, which selects scan_clk when test_mode is high. The block's timing
allows 30 ps of setup and 10 ps of hold uncertainty on every clock.

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 12 10 14 32 16 16

   * - Port
     - Edge
     - Period
     - Source
     - Insertion, SS
     - Insertion, FF
   * - core_clk
     - North
     - 941.1 ps
     - Baseband PLL
     - 267.9 ps
     - 189.7 ps
   * - lclk_i
     - West
     - 1157.4 ps
     - ADC, forwarded with lane I
     - 75.8 ps
     - 49.2 ps
   * - lclk_q
     - West
     - 1157.4 ps
     - ADC, forwarded with lane Q
     - 74.9 ps
     - 48.1 ps
   * - hclk
     - North
     - 4 ns
     - Bus fabric
     - 154.3 ps
     - 101.5 ps
   * - scan_clk
     - South
     - 10 ns
     - Tester, ``shift`` only
     - 486.6 ps
     - 305.7 ps

The insertion delay is the mean arrival of the clock at the block's registers,
counted from the clock pin. Every port budget of core_clk, hclk and scan_clk
counts from that mean arrival, not from the pin. You must therefore deliver
core_clk to the block's pin earlier than to the demodulator registers that
exchange data with it, by the block's insertion delay, and hclk likewise
against the bus fabric. The views ``cmsrx_SS_clocks.txt`` and
``cmsrx_FF_clocks.txt`` give each functional clock's mean arrival and the
earliest and latest register, with the block's derates. The insertions in the
table are those of run 33. The functional clocks come from those files, and
scan_clk's figure is the sign-off's mean clock arrival in ``shift``.

Each SRAM macro is clocked through a clock gate of its own at its clock pin,
enabled by the macro's ce_in, so a macro sees a clock edge only in the cycles
in which it is read or written. Its clock arrives between the earliest and
the latest register of core_clk.


Port timing
===========

In the functional mode the block is timed with a BUFx2_ASAP7_75t_R driving
every input and 5 fF on every output. Delays of the demodulator and bus ports
count from the mean arrival of their clock at the block's registers. The lane
delays count from the lane clock's edge at its pin.

.. list-table:: Port budgets, ``func``
   :header-rows: 1
   :widths: 36 12 18 18 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Hold check
   * - lane_i_data, lane_i_valid
     - lclk_i
     - 250 ps min, 907.4 ps max
     -
     - Yes
   * - lane_q_data, lane_q_valid
     - lclk_q
     - 250 ps min, 907.4 ps max
     -
     - Yes
   * - dm_chip_ready, dm_est_ready, dm_hdr_ready
     - core_clk
     - 0 min, 420 ps max
     -
     - Yes
   * - dm_chip_*, dm_est_*, dm_hdr_* outputs
     - core_clk
     -
     - 0 min, 380 ps max
     - Yes
   * - ahb_* inputs, hresetn
     - hclk
     - 0 min, 1.8 ns max
     -
     - Yes
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp
     - hclk
     -
     - 0 min, 1.8 ns max
     - Yes
   * - rst_n
     - none
     - 941 ps to the reset synchronizers, clock latency aside
     -
     - No
   * - scan_in, scan_out
     - none
     - 941 ps, clock latency aside
     - 941 ps, clock latency aside
     - No
   * - test_mode, scan_en
     - none
     - Held at 0
     -
     -

In ``shift`` only scan_clk runs, and test_mode and scan_en are held at 1.

.. list-table:: Port budgets, ``shift``
   :header-rows: 1
   :widths: 36 12 18 18 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Hold check
   * - scan_in
     - scan_clk
     - 0 min, 3 ns max
     -
     - Yes
   * - scan_out
     - scan_clk
     -
     - 0 min, 3 ns max
     - Yes
   * - Functional inputs and outputs
     - none
     - 941 ps, clock latency aside
     - 941 ps, clock latency aside
     - No
   * - rst_n
     - none
     - 941 ps to the reset synchronizers, clock latency aside
     -
     - No

Lanes
-----

Each lane is source-synchronous. At the block's pins every data and valid bit
must be valid from 250 ps before to 250 ps after the rising edge of its lane
clock. Route each lane clock with its 13 bits so that the AFE's own window,
less the skew of your routing between the clock and any bit, still covers this
window at the pins. Inside the block a bit can move against its clock by up to
40 ps of mismatch and 20 ps of spread across the capture flops, which leaves
190 ps on each side for the flop's setup time and setup uncertainty, and for
its hold time and hold uncertainty (*Nidd-CMSRX specification*, Derivations).

The per-lane report, `runs/lane_clocks.rst <../runs/lane_clocks.rst>`_, gives
each bit's clock insertion, data delay and mismatch at the capture flop, at SS
and at FF, from the final database of run 33. There each lane clock reaches its
capture flops in at most 83.8 ps at SS and 51.0 ps at FF, with at most 0.9 ps
of spread, and the worst bit is 18.1 ps (SS) and 17.5 ps (FF) ahead of its
clock, against the 40 ps above.

Demodulator and bus ports
-------------------------

Each demodulator output comes straight from a register of its port's skid
buffer, so its clock-to-output delay is a flop and the wire to the west edge.
The ready inputs arrive 420 ps after the clock edge and drive the skid
buffers' selects (*Nidd-CMSRX specification*, Demodulator ports).


Resets
======

rst_n is asynchronous and active low, and resets the core and both lane
domains. Each of the three domains takes it through its own two-flop reset
synchronizer, which asserts and releases the reset on that domain's clock.
hresetn is the AHB-Lite reset. It is sampled on the rising edge of hclk, resets
only the hclk domain (the bus slave and the register file) and is timed like
the other AHB-Lite inputs. Either reset may be asserted alone, at any time.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 24 32 32

   * - Reset
     - Minimum low time
     - While asserted
     - After release
   * - rst_n
     - 4 cycles of core_clk and of each lane clock (4.63 ns), with all three
       clocks running
     - All dm valids fall within 4 core cycles. The lanes capture nothing.
       AHB transfers are answered and the registers keep their values.
     - The core starts to search on the reset values, asks for the
       configuration bundle and loads it if it carries the valid bit. The ADC
       must hold both valids low for at least 16 lane cycles.
   * - hresetn
     - Low at one rising edge of hclk
     - The slave takes no transfer and the register file returns to its reset
       values. The core, the lanes and the streams go on.
     - A transfer in the first cycle is taken. Write CTRL, SYNC_THRESH and
       LOOP_CFG all before you rely on the values read back.

No release order is required. If you want the first frame after power-up to
use programmed values, release hresetn first and write the configuration
registers while rst_n is still low. The core then loads them when it leaves
reset. The details, including a stream cut by rst_n, are given in *Nidd-CMSRX
interface*, Resets.


Power
=====

The block has one supply, VDD at 0.63 V at the SS corner, and its ground VSS.
Both are pins on M9, as vertical straps 1.6 um wide that run from y = 2.151 um
to 202.509 um. Each net has seven straps at a pitch of 21.6 um.

.. list-table:: M9 supply pins
   :header-rows: 1
   :widths: 12 88

   * - Net
     - Left edge of each strap (um)
   * - VDD
     - 8.56, 30.16, 51.76, 73.36, 94.96, 116.56, 138.16
   * - VSS
     - 5.36, 26.96, 48.56, 70.16, 91.76, 113.36, 134.96

Connect every strap of both nets. Inside the block the straps feed an M8 and
M9 mesh at 21.6 um, M7 straps at 10.8 um, M6 and M5 straps at 5.4 um, and the
M1 rails and M2 follow-pins of every row at 0.54 um. The LEF obstructs M1 to
M8 over the block and leaves M9 open between the supply straps.

The specification holds the block to 3% of static drop per rail, about 19 mV
at 0.63 V, from its M9 pins to each cell and macro (*Nidd-CMSRX
specification*, IR drop). If the chip holds the same 3% from its supplies,
what the block leaves of it is the share for your grid up to the pins. Both
figures are estimates, because the block's power rests on the SRAMs'
typical-only models.

.. list-table:: Static drop per rail (estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - Drop inside the block, from its M9 pins
     - 1.17% (8.2 mV)
     - 1.06% (7.4 mV)
   * - Left for your grid, of the 3%
     - 1.83%
     - 1.94%

The sign-off measured the drop in run 33 at its power corner, TT at 0.7 V, fed
from the seven M9 straps of each net. The block then draws 53.2 mW on the
workload run (an estimate), 28.0 mW of it the specification's allowance for
the SRAMs.


Test
====

.. list-table:: Mode pins
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - ``func``
     - 0
     - 0
     - core_clk, lclk_i, lclk_q, hclk
   * - ``shift``
     - 1
     - 1
     - scan_clk alone, at up to 100 MHz

Hold both pins steady in each mode. These two modes are the only ones that the
block is constrained and signed off in, so a capture cycle with test_mode high
and scan_en low is not timed.

The block holds 16 scan chains with 11,696 stages in all. Chain i runs from
scan_in[i] to scan_out[i], and no chain crosses a clock domain. Every stage is
a scan flop whose chain output is its inverted output, so a chain of odd
length delivers its input inverted at scan_out. The lengths below are those of
the scan report of run 33, which also lists the stages of each chain in
order.
Release 1.2 has 101 more stages than release 1.1, and its lane and hclk
chains sit on other ports (release 1.1: lclk_q on chain 0, lclk_i on chain 1,
hclk on chain 6), so scan patterns of release 1.1 do not apply. Release 1.2.1
has the chains of release 1.2, stage for stage. Release 1.3 has the same
chains, ports and lengths, but its stages were stitched again after a new
placement and stand in another order, so scan patterns of release 1.2.1 do
not apply to it. Release 1.4 has 84 more stages than release 1.3, its hclk
chain sits on chain 8 (release 1.3: chain 7), and its stages were stitched
anew, so scan patterns of release 1.3 do not apply. Release 1.5 has 28 more
stages than release 1.4, its lane chains have traded ports (release 1.4:
lclk_i on chain 0, lclk_q on chain 1), and its stages were stitched anew, so
scan patterns of release 1.4 do not apply.

.. list-table:: Scan chains (run 33)
   :header-rows: 1
   :widths: 34 16 16 34

   * - Chains
     - Domain
     - Stages each
     - At scan_out
   * - 2, 6, 11
     - core_clk
     - 860
     - As shifted in
   * - 3, 4, 5, 7, 9, 10, 12, 13, 14, 15
     - core_clk
     - 861
     - Inverted
   * - 0
     - lclk_q
     - 136
     - As shifted in
   * - 1
     - lclk_i
     - 136
     - As shifted in
   * - 8
     - hclk
     - 234
     - As shifted in

Shift is timed at 100 MHz, with scan_in valid up to 3 ns after the scan_clk
edge and scan_out needed 3 ns before the next one, both counted from the mean
arrival of scan_clk at the block's registers.


Spare cells
===========

The block carries spare cells, so that a later functional fix can be made in
metal alone. They are placed in clusters of ten cells on a grid of 8 columns
and 12 rows over the core. A grid point whose cluster would touch a macro, its
2 um halo or the strip beside the lane pins is left empty, which leaves 62
clusters and 620 cells (runs 11, 13, 14, 19, 22, 26 and 33). Every cluster lies
in one row, and its cells abut in the order of the table below.

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 16 30 54

   * - Kind
     - Cell
     - Use
   * - tie_low
     - TIELOx1_ASAP7_75t_L
     - Drives every input of the cluster low (net ``spare_NN_low``)
   * - inv0, inv1
     - INVx1_ASAP7_75t_L
     - Inverters; inv1 also gives the select's complement for the mux
   * - nand2, nor2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - Two-input gates
   * - aoi21, oai21
     - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - Complex gates
   * - mux
     - AO22x1_ASAP7_75t_L
     - 2:1 mux with inv1, since the kit has no mux cell
   * - flop
     - SDFHx1_ASAP7_75t_L
     - Scan flop of the kind the scan swap uses
   * - clock_gate
     - ICGx1_ASAP7_75t_R
     - Clock gate, the cell of the RTL's clock_gate wrapper

Each instance is named ``spare_NN_kind``, where NN numbers the clusters from
00 in rows from south to north and west to east within a row (for example
``spare_07_nand2``). You can find them in the final netlist and DEF by that
prefix, in OpenROAD with ``get_cells spare_*``, and in the database with
``[ord::get_db_block] findInst spare_07_nand2``. The cells are fixed and
marked do-not-touch, so repair, the clock trees, the scan stitch and the ECO
stage pass over them. None of them is on a scan chain or a clock tree.
Their outputs are open, and every input, the flop's and the clock gate's
clock pins among them, sits on the cluster's tie-low net.

For a metal-only fix, take the spare cluster nearest to the logic to be
changed. Disconnect each input that the fix uses from ``spare_NN_low``,
connect it to its new signal, and connect the output to the loads. Inputs
that the fix does not use stay tied. The base layers, fill included, stay as
they are, and only the wires and vias change. A spare flop that is to hold
state needs its CLK joined to a leaf of its clock's tree near the cluster,
and it stays off the scan chains unless the chain is rewired to take it.
The fixed layout must then be compared with its start under the
sign-off's frozen check.


Views
=====

``make views`` writes the views from the final database into ``build/views``,
and ``make check-views`` reads them back against the flat netlist. The
abstract is also kept in the repository as ``views/cmsrx.lef``, and sign-off
holds it equal to the one just built.

.. list-table:: Views of cmsrx
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - cmsrx.lef
     - Floorplan and routing of the top: outline, signal pins, M9 supply pins
       and the obstructions
   * - cmsrx.gds
     - Layout, for the top's GDS, DRC and LVS
   * - cmsrx_SS.lib, cmsrx_FF.lib
     - Timing of the top in ``func``, for max analysis at each corner
   * - cmsrx_SS_min.lib, cmsrx_FF_min.lib
     - The same, for min analysis, with each output's earliest path
   * - cmsrx.v
     - Netlist without supplies or physical cells, for gate-level simulation
       and flat timing. In a four-state simulation, give send_toggle,
       ack_toggle and the synchronizer stages of u_status_sync any value while
       rst_n is low. They have no reset, and from an unknown start the status
       registers read unknown.
   * - cmsrx_pg.v
     - Netlist with supplies and every cell, for LVS of the top
   * - cmsrx_SS.spef, cmsrx_FF.spef
     - Parasitics for flat timing, extracted from the final layout
   * - cmsrx_func.sdc, cmsrx_shift.sdc
     - The block's constraints of each mode as read on the final layout, with
       the reference registers of its port budgets
   * - cmsrx_func_model.sdc
     - The functional constraints that the Liberty views were written from,
       without input drivers

The Liberty views cover ``func`` only, so time ``shift`` at the top flat.
Read each corner in a session of its own, with ``read_liberty -max`` for
cmsrx_SS.lib or cmsrx_FF.lib and ``read_liberty -min`` for its minimum view.
The two views differ only in their clock-to-output arcs. The maximum view
holds each output's latest path and the minimum view its earliest, both at
the 5 fF load of the constraints and with the table slopes of the model
writer beyond it. Propagate the clocks of the top to the block's clock pins,
since every arc counts from those pins.

The clock-to-output arcs carry no derate, so apply your own 5% early and late
derates of cell delays to the cmsrx instance, as to any cell. The setup and
hold arcs already hold the block's 5% derates, so give them no check derate.

``make check-views`` times every port of the flat netlist with its SPEF, and
of a wrapper on the LEF and the Liberty views used as above, and holds each
worst port path of the two to 0.5 ps. In run 33 all 483 compared paths of the
276 ports agreed at SS and at FF. The 16 scan_out paths of ``func``, which are
bounded without clock latency, are present in the views but not compared.

rst_n has setup arcs against the three functional clocks that hold the delay
from its pin through the synchronizer's setup, without clock latency. Bound the
path from your reset source to the rst_n pin with ``set_max_delay
-ignore_clock_latency`` as the block does. The arcs of scan_in and scan_out in
``func`` carry no data and need no budget at the top.

ASAP7 has one set of extraction rules, so the FF SPEF has the same RC as the
SS one, and no minimum-RC corner is extracted.


Estimates
=========

The ten SRAM macros have only a typical Liberty view. The block's timing uses
it at SS and at FF with 10% of derate either way, so every path through an
SRAM, and any figure built on them, is an estimate. This includes the power
and the static drop above.
