.. ============================================================================
.. top_route_6.rst
.. Record of run T10's ECO stage and sign-off
.. ============================================================================

==================================================
Top with clk on the north edge, signed off (T10)
==================================================

1 Cause
=======

Run T10 is the top with the lane stages and ``clk`` on the north edge,
routed to 0 violations in the previous session (runs/top_route_5.rst,
section 3). Its ECO stage, GDS and sign-off had not run. They ran here with
the ECO stage of commit a03a4fe: flavor swaps first, the routed top repaired
to the SDC's limits only, and hold by flavor swaps left out, since that step
was still being corrected. The top read run L7's lane views and GDS,
while its placement and tree had read run L6's derated views.

2 ECO stage
===========

The stage changed 311 nets and routed every net again:

.. code-block:: text

   [INFO RSZ-0038] Inserted 208 buffers in 32 nets.
   [INFO RSZ-0051] Resized 128 instances: 1 up, 0 up match, 0 down, 127 VT
   eco: setup at SS after the flavor swaps -26.4 ps
   [INFO RSZ-0051] Resized 40 instances: 40 up, 0 up match, 0 down, 0 VT
   eco: hold at FF in func mode after 0 flavor swaps -11.5 ps
   [INFO RSZ-0032] Inserted 262 hold buffers.
   eco: 311 routed nets changed, 49034 more routed again on their own guides

The 32 slew repairs are nets over the SDC's limits or the lane pins' 80 ps
(the nets were not listed). Detailed route took 55 minutes at 14 threads (peak 27 GB) and
ended with 0 violations. A first try of the stage, with the old script,
held the routed top to the 120 ps design target (784 nets, 1,514 buffers)
and was lost after its route of 90 minutes, because its script was
rewritten on disk while it ran.

Routed hold and setup against the global route's estimate, at the
endpoints within 60 ps, show where the stage's work comes from:

=================================  ========  ===========  ================
Group                              Routed    Global       Mean change
                                   worst     route        (ps)
=================================  ========  ===========  ================
``u_merge/capture``, setup         -21.4     40.0..59.5   -43.7
``u_lane7/dbg_store``, setup       -13.6     25.6..36.5   -41.1
``u_distributor/pin_beat``, setup  -11.1     -15.5..22.4  +4.9
``u_merge/u_output/entry``, hold   -2.5      8.2..24.3    -9.3
=================================  ========  ===========  ================

Long nets across the column come out slower once routed: the worst
capture path went from +66.8 ps at global route to -56.9 ps, with the last
wire's delay from 14.7 to 31.5 ps and its slew from 64 to 111 ps.

3 Sign-off
==========

``signoff run signoff/ldl_top.toml -j 4`` had every check but DRC done after
88 minutes. DRC reads the top in 658 windows, four at a time, each in a
KLayout of about 0.4 GB, and had done 294 after 130 minutes, so its verdict
is not in this record. Setup
passes in both modes at every corner, the estimator inputs included, with
``clk`` on the north edge:

.. code-block:: text

   setup, func, SS: worst +3.7 ps, u_distributor/pin_beat[150]
   hold,  func, FF: worst +1.5 ps, u_distributor/pin_beat[217]
   fail hold/func/SS: -0.002177 ns, est_data[252] to u_distributor/pin_beat[252]; 1 of 18759 endpoints
   fail hold/func/TT: -0.00155 ns, est_data[85] to u_distributor/pin_beat[85]; 12 of 18759 endpoints
   fail port_skew/func/SS/clk: 0.081038 ns (at most 0.0525), u_distributor/pin_valid at 0.8747,
        mean 0.9558; 287 of 875 port registers over
   fail slew/func/SS: 53 pins over; worst scan_out[26] 0.9214 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] to scan_out[3]
   fail lef/ldl_lane: 12 differences from the LEF that the layout was made with

The misses have these causes:

- Port skew. The estimator's rib comes out 80 ps early at FF by design
  (C2), and sign-off holds every port register of ``clk`` within 52.5 ps of
  their common mean. The early rib that closed the estimator's inputs
  breaks that limit. This is finding C9.
- Hold at SS and TT. The flow repairs hold at FF only, and the early rib's
  lead grows from FF to SS. The estimator inputs miss by 2.2 ps at SS.
- Slew. 52 of the 53 pins lie on the nets from the lanes' scan outputs to
  the top's ``scan_out`` pins on the north edge, up to 0.59 ns at the
  inputs of the buffers that repair put on them before routing. As with
  the long data nets, the routed wires are slower than the global route's
  estimate. Functional mode holds these nets by case analysis, so the
  routed repair left them. The last pin is ``u_lane5/dbg_rb[7]``, 83.9 ps
  against the lane view's 80 ps.
- The lane's LEF. The top was placed with run L6's abstract and signed off
  with run L7's, whose implant obstructions differ. A clean run builds
  both from one lane.

4 Own checks
============

The own checks read sign-off's parasitics of this run, and flat timing
reads run L7's lane netlist and parasitics, as sign-off read its views:

.. code-block:: text

   check pins: PASS 0 of 593 ports off their planned edge
   check slvt: PASS 3.2% (2133 of 66712 standard cells), limit 25%
   check eco_margin: FAIL 824 endpoints and 3327 instances below 32 ps of setup slack at SS func,
         limit 2002 (3% of 66720 instances)
   check clock_slew_func_SS: PASS worst 55.0 ps at clk_repeater45/A, 0 of 10323 pins over 60.0 ps
   check flat_SS_setup_func: PASS worst 2.8 ps, u_lane1/u_scheduler/occupied[1] to u_lane1/u_store/u_cov1/enable_q
   check flat_SS_setup_func_crossing: PASS worst 9.2 ps, u_lane0/u_output/out_last to u_merge/done_seen[0]
   check flat_SS_hold_func: PASS worst 16.4 ps
   check flat_FF_hold_func: PASS worst 2.9 ps, u_lane1/u_store/dbg_rdata[6] to u_regs/group_data[6]

With the lane stages and the derated views, flat timing passes at SS and
FF where run T9 missed setup by 91.3 ps. The margin count still fails: the top has 824
endpoints within 32 ps of setup, and their cones hold 3,327 instances.
The scan shift simulation passes through all 36 chains of the top and its
lanes (``PASS: 72 passed, 0 failed``, 1,279 s), and the four-state
simulation passes (``PASS: 14 passed, 0 failed``). The picture in
runs/ldl_top.png is this run's ECO database, before fill.

5 Not run
=========

- Sign-off's timing of the worst boundary path was not compared with flat
  timing's, since sign-off's report lists only its 15 worst paths.
- The ECO revision of the top.
