Run 23: the new sync detector and loop, through global routing
==============================================================

Run 23 built commit 391a1d9 (the sync detector with its peak fixed one
repetition after the last, the predicted step and the unlock search start) from
a clean clone with ``make flow-place flow-cts flow-grt FLOW_CORES=6``, to see
whether the new detector and loop logic meet timing before the other repairs
of release 1.4 landed. The stage report was made with ``make flow-report
FLOW_STAGE=grt FLOW_REPORT_MODES=func``. The run stopped after global routing,
as planned.

The worst func setup path at SS is not in the new logic. It runs in the RS
decoder, from the Berlekamp state to an omega coefficient, with 58.9 ps of
clock skew against it (launch 345.4 ps, capture 286.5 ps). The sync detector
and the loop filter have no path among the worst ones.

::

   Startpoint: u_rsdec.u_berlekamp.state[4]$_DFF_P_
   Endpoint: u_rsdec.u_berlekamp.omega[3][4]$_DFFE_PP_
   345.4  345.4   clock network delay (propagated)
   286.5 1227.6   clock network delay (propagated)
          1.2   slack (MET)

.. list-table:: Global routing against run 21 (release 1.3's tree experiment, same flow)
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 23
   * - func setup WNS at SS, global-route parasitics
     - +0.7 ps
     - +1.2 ps
   * - func hold WNS at SS / FF
     - not recorded / +10.0 ps
     - +34.6 / +10.0 ps
   * - Logic cells at global routing
     - 65,717
     - 66,050
   * - Hold buffers
     - not recorded
     - 2,207
   * - SLVT share
     - not recorded
     - 10.7%
   * - core_clk insertion at SS, min / mean / max, skew
     - not recorded
     - 312.0 / 341.3 / 374.6 ps, 62.6 ps
   * - Global-route overflow
     - 0
     - 0

Setup at global routing equals release 1.3's, which reached +31.8 ps after
routing and the ECO stage. The clock figures at this stage use estimated wire
parasitics; the sign-off judges them on the routed database (run 24). Nothing
beyond global routing was run, and no sign-off check was run on this build.
