Whole run of 6d09342: the partition passes but for one hold endpoint
====================================================================

``make signoff NUM_CORES=14`` started at 15:16 from a clean clone of commit
6d09342 (the fixes of runs/2026-12-23-closure-causes.rst) into an empty
build folder. The partition went through its flow, its ECO round, its views
and ``signoff run --record`` by 17:40. The top was stopped at 17:55 in its
first detailed routing: its ECO round and sign-off could not have ended
before the session had to land, and the machine was needed for the test
command. Of
the top, this run gives only the flow's own figures: the fixed outline at
527.256 x 263.790 um (139,085 um2), and at global route, after the flow's
repair, setup +0.5 ps and hold +10.0 ps in the flow's view (estimates, not
sign-off's).

The partition
-------------

::

  SIGNOFF FAIL gf_chan (not signed off): 24 passed; failed: electrical, goals; open: slack

``electrical`` and ``goals`` fail only because the pending rows under them
(the core_clk port buffer, the die area) no longer match a failure; both
checks pass, and the rows are removed. The one real miss is a hold endpoint
at FF.

.. list-table::
   :header-rows: 1

   * - item
     - closing run (c9e6668)
     - this run (6d09342)
   * - die
     - 83.794 x 165.588 um, 13,875 um2
     - 83.700 x 165.510 um, 13,853 um2 (goal at most 13,860: met)
   * - setup, func SS
     - -335.0 ps (96 endpoints)
     - +0.4 ps
   * - setup, func TT
     - -99.9 ps
     - met
   * - hold, FF
     - -1.5 ps func, -1.1 ps shift
     - -4.4 ps in func and shift, one endpoint: u_weight/g_polarization[1].e_q[9] to u_chan_est/g_entry[2].stored[11]/SI
   * - port_buffers
     - core_clk meets the clock mux and its clone
     - pass (core_clk_port_buffer)
   * - clocks
     - pass
     - pass; clock-pin slew at TT at most 35.5 ps, core_clk port skew at most 13.6 ps
   * - static IR
     - 0.254%
     - 0.30% VDD, 0.30% VSS (limit 0.5%)
   * - power
     - 11.9 mW
     - 12.06 mW
   * - drc, lvs, equiv, gatesim, rtl, mutants, coverage
     - pass
     - pass

The floorplan check passed on the placed database once it judged the chain
heads' latches by cell function (f9e96b6): repair had resized chain 2's
latch to DLLx2_ASAP7_75t_R.

The ECO round
-------------

The probe, ``signoff run --only timing`` on the finished level, found setup
-368.5 ps at SS on the same 96 ``est_data`` endpoints as in the closing run,
seven lane pins at up to 0.327 ns of slew, and hold -2.1 ps at FF. The round
logged::

  eco func SS before: setup -0.3685 hold 0.0054 slew 7 capacitance 0
    RSZ-0038 Inserted 6 buffers in 3 nets.          (slew)
    RSZ-0051 Resized 276 instances: ... 276 VT      (setup, to +0.004 ns)
    RSZ-0032 Inserted 4 hold buffers.
  eco func TT before: setup 0.1075 hold 0.0011 ... nothing to repair
  eco func FF before: setup 0.1657 hold -0.0005 ...
    RSZ-0032 Inserted 19 hold buffers.              (to +0.009 ns)
  eco shift SS, shift FF: nothing to repair

Detailed routing of every signal net again took 26 min at 14 threads and
ended with no violation. After it, sign-off read the hold endpoint above at
-4.4 ps, about 13 ps below what the FF repair had left it at with its 8 ps
margin: the full reroute changes every net's wiring, and the repair cannot
see what it will be. That is the cause of the last miss. The fixes left are
a repair margin that covers the reroute's movement, a second round on a
routed database, or a reroute of the changed nets alone; none was run.

Setup through the five delay cells on ``wgt_est_data`` is met only by the
round's threshold swaps (+0.4 ps); the cause, hold repair at the slow corner
on placement estimates and a shift repair that sees no functional setup,
remains (runs/2026-12-23-closure-causes.rst).

Not run
-------

The top's flow beyond detailed routing, its ECO round, its sign-off run,
the hand-off views, the own checks and the four-instance reports of this
commit. The README keeps the closing run's figures for the top.
