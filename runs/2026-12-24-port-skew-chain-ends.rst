Port skew: the top's core_clk chains ended at decoder port registers (trial, not kept)
===================================================================================

The top's remaining clock miss is port skew at one core_clk port register:
62.4 ps at SS at ``u_combine/u_even/add_old_q[98]`` in the run of a4a355e,
122.7 ps at ``u_combine/u_sum/word_sums[46]`` in that of a530ee3 and 62.4 to
65.3 ps at the head of scan chain 16 (``u_combine/u_even/add_old_q[114]``) in
that of c47fa11, against 45.2 ps. The func constraints time scan_in and
scan_out of the top's chains 16 and 17 against core_clk's mean arrival at
the port registers, so a chain's first and last flops are port registers.
The stitch (scripts/scan_stitch.tcl) picks them by location. In c47fa11 the
miss was the head of chain 16; in the run of a882e62 the four ends lay in
u_combine/u_even, u_combine/u_odd and u_combine/u_sum (table below), the
modules of the later misses, although whether the registers that missed in
a530ee3 and a4a355e were chain ends was not read before those runs' build
folders were lost. The 131 decoder port registers in u_combine/u_output
make most of the 143 port registers and so set the mean; sign-off names
only the worst register over the limit (one to three of 143 were over in
those runs).

Change tried
------------

In the stitch, where a chain has no lockup latch and the level names output
ports for its clock, the chain's head and tail are taken out of the
serpentine order and replaced by the registers that drive those ports
(through buffers and inverters only), the nearest to the chain's scan_in
and to its scan_out; the top named ``dec_valid dec_first dec_last
dec_data*`` for core_clk in flow/gf_rx/global_place.tcl. The cfg_clk chain and
the partition were left as they were.

Trial
-----

The top's placement and tree stage (``do-place do-cts``, 4 threads) from the
floorplan of the run of a882e62 (runs/2026-12-24-run-a882e62.rst), against
that run's own tree stage as the control. The stitch logged::

  scan stitch: chain 16 begins at u_combine/u_output/dec_data\[8\]$_DFFE_PP_ and ends at u_combine/u_output/dec_data\[9\]$_DFFE_PP_
  scan stitch: chain 17 begins at u_combine/u_output/dec_data\[10\]$_DFFE_PP_ and ends at u_combine/u_output/dec_data\[4\]$_DFFE_PP_

Clock arrival at SS after the tree, placement parasitics (estimates), from
a probe script of this trial (not committed)::

                                  control (a882e62)              trial
  decoder port registers (131)    1017.6 to 1084.3, mean 1040.5  1004.9 to 1066.5, mean 1022.6
  chain 16 head                   add_old_q[110] (u_even) +4.3   dec_data[8]  -15.3
  chain 16 tail                   word_sums[55] (u_sum)   -3.7   dec_data[9]  -16.7
  chain 17 head                   open_sums_q[21] (u_sum) -12.3  dec_data[10] -15.5
  chain 17 tail                   add_old_q[79] (u_odd)  +19.1   dec_data[4]  -16.6
  (ps; ends against the decoder registers' mean)

At this stage the control's ends were within 20 ps of the mean as well; the
misses of the earlier runs appeared only after routing, so the estimate
neither shows the miss nor its cure. The trial's ends now share the
decoder registers' leaves, which is the point of the change.

Why it was not kept: the flow's hold repair after the tree stopped after 27
buffers with ``[WARNING RSZ-0064] Unable to repair all hold checks within
margin`` (1,943 endpoints with hold violations, worst
``u_combine/u_even/clear_target_q[5]$_SDFFE_PN0P_/SI`` at -21.4 ps), where
the control inserted 1,687 hold buffers and ended at +10.0 ps. The path into
that endpoint starts at the divider register ``u_clocks/divide_q``, which the
shortened serpentine order now put ahead of a flop of the gated branch of
u_combine/u_even: its clock arrives at 396 ps and the capturing flop's at
704 ps at SS. This is the hold gap of about 300 ps that gf_rx plan (section Clock
trees) and the design review (finding R24) foresee for the divider in the
middle of a chain, and which they meet by making the divider the last flop
of chain 16; the
current stitch does not do that, and a divider at a chain's end would itself
be a port register some 300 ps early. Placing the divider (ahead of a
decoder register that ends the chain, with its hold delay, or off the
chains, which finding R24 names as the alternative) was not tried
in this session.

Second trial: the divider off the chains
----------------------------------------

The stitch's choice of ends stays as above; in addition the divider register
``u_clocks/divide_q`` stays off the chains, the second fix that finding R24
names: scan_swap.tcl leaves the flops named by SCAN_OFF_CHAIN (the top names
``u_clocks/divide_q*``) unswapped, and the plan
now says so (section Clock trees). Why the first trial's hold repair stopped
early was not found; its worst endpoint was the flop after the divider,
whose path leaves the divider's output net, the net that also feeds the cfg
clock mux. At the end of a chain the divider would instead be a port
register about 300 ps from the port registers' mean.

The top's floorplan, placement (4 threads) and tree stage from the synthesis
of the run of a882e62, then the tree stage again with the top's four hold
sessions, global route and route (8 threads), in a build folder of their
own beside the partition of that run. The flow logged::

  scan swap: 6422 flops replaced by SDFH
  scan swap: u_clocks/divide_q$_SDFF_PN0_ stays off the chains
  scan stitch: chain 16 begins at u_combine/u_output/dec_data\[8\]$_DFFE_PP_ and ends at u_combine/u_output/dec_data\[5\]$_DFFE_PP_
  scan stitch: chain 17 begins at u_combine/u_output/dec_data\[4\]$_DFFE_PP_ and ends at u_combine/u_output/dec_data\[9\]$_DFFE_PP_

At the tree stage (4 threads, before the hold sessions; SS, placement
parasitics, estimates)::

                                  control (a882e62)              second trial
  hold repair after the tree      1,687 buffers, +10.0 ps        1,498 buffers, +10.0 ps, no RSZ-0064
  decoder port registers (131)    1017.6 to 1084.3, mean 1040.5  1005.8 to 1057.9, mean 1022.8
  chain ends against that mean    -12.3 to +19.1 ps              -11.6 to -11.4 ps

At global route (the flow's repair, 8 threads)::

                                  run of a882e62 (continued)     second trial
  setup after repair              -21.3 ps (498 endpoints)       +2.1 ps
  hold after repair               -53.8 ps, 1 hold buffer        +2.4 ps (RSZ-0064 against the 10 ps margin), 6 hold buffers

The trial's detailed route (8 threads, beside the continued run of a882e62
and its sign-off) ended with no violation, and its final report was run
again after a stop. Sign-off's checks on that routed top, before any ECO
round (``signoff run signoff/gf_rx.toml --only clocks`` and ``--only
timing``, each with an --out of its own)::

  port_skew/func/SS/core_clk: 0.034909 ns (at most 0.04521), u_combine/u_output/free_region[2]$_SDFFE_PN0P_/CLK at 0.708, mean 0.7429; 0 of 139 port registers over
  port_skew/func/TT/core_clk: 0.030181 ns (at most 0.04521); 0 of 139 port registers over
  port_skew/func/FF/core_clk: 0.027663 ns (at most 0.04521); 0 of 139 port registers over
  FAIL  clocks       13 of 14 items passed
        fail pending/*: nothing fails under the pending row gf_rx:clocks: remove the row
  fail setup/func/SS: -0.046785 ns (at least 0), u_chan0/rx_state[1] to u_lockstep/rx_pop[1]$_SDFF_PN0_/D; 41 of 14579 endpoints miss
  fail hold/func/FF: -0.001702 ns (at least 0); 1 of 14579 endpoints miss
  fail slew/func/SS: 26 pins over; worst u_detect/u_estimate/_319_/Y 0.3497 ns (at most 0.32)

So on the routed top every clocks item passes, port skew among them (34.9
ps at SS against 72.7 ps in the run of a882e62 after its round, where the
head of chain 16 was the miss). The count of port registers falls from 143
to 139 because the four chain ends are now decoder registers, which were
port registers already. Slack and slew before the round are of the same
kind as at the probe of the run of a882e62 (-24.9 ps, 22 pins), and the
round was not run on this trial: the row gf_rx:clocks stays until a whole
run with its ECO round and sign-off shows the same.
