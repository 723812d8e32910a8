Run 12: the release 1.2 loop in the release 1.1 flow, to global routing
=======================================================================

Run 12 placed, clocked and globally routed the RTL of commit 9721ced (the
frequency loop that takes its angle from the first half of the window) with
the flow of release 1.1, from an empty build folder, with ``make flow-place
flow-cts flow-grt FLOW_CORES=6``. It stopped after global routing, because it
was meant only to show whether the RTL change moves any margin before the
spare cells and the frozen start were added. ``make flow-report
FLOW_STAGE=grt`` gave the figures below, and the same report was run on
run 10's global-route database for the comparison. Both use global-route
parasitics, which read more pessimistic than the sign-off's extraction (run 10:
latest core_clk arrival 383.0 ps here, 342.1 ps extracted).

The change adds the registers of the first-half correlation (four 14-bit
values) and of its magnitude in the detector, and the design has 632 more
cells at global routing. The detector's stage A forms the magnitude of the
whole correlation for the peak and that of the first half for the CORDIC side
by side. The worst setup path at global routing is 6.3 ps better than run
10's.

.. list-table:: Global routing, SS unless named, ps
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.1)
     - Run 12
   * - func setup WNS
     - +0.7
     - +7.0
   * - func hold WNS, SS / FF
     - +34.1 / +10.0
     - +34.2 / +10.1
   * - core_clk latest arrival, SS / FF
     - 383.0 / 284.5
     - 367.5 / 268.4
   * - core_clk mean arrival, SS / FF
     - 345.0 / 244.0
     - 348.3 / 245.8
   * - core_clk skew, SS / FF
     - 66.1 / 63.7
     - 37.1 / 38.7
   * - Lane insertion (I, Q), SS
     - 96.3, 97.3
     - 96.3, 97.1
   * - Worst lane mismatch (I, Q), SS
     - -27.6, -28.4
     - -27.4, -28.0
   * - Hold buffers
     - 2,506
     - 2,296
   * - Cells
     - 65,184
     - 65,816

No figure moved against its limit, and none backwards by more than the run
to run variation of the tree (the mean arrival rose 3.3 ps while the latest
fell 15.5 ps). Run 13 then built the release from a clean checkout with the
spare cells and the frozen start.
