ECO sessions without the clock tree's parasitics
================================================

Found on the partition of the whole run of a530ee3 (its ECO round and
sign-off), while that run went on; the fix has not been through a whole run.

The miss
--------

The partition's ECO round repaired hold at FF to +9 ps in its session
(``eco func FF before: ... hold -0.00047``, 19 hold buffers), routed every
net again without a violation, and sign-off then read::

  OPEN  slack  fail hold/func/FF: -0.00236 ns, u_weight/g_polarization[1].e_q[9]$_DFF_P_/QN
               to u_chan_est/g_entry[2].stored[11]$_DFF_P_/SI; 1 of 16231 endpoints miss

Cause
-----

The same path, timed in an ECO session with sign-off's constraints and
parasitics of that run, read +10.1 ps against sign-off's -2.4 ps. The launch
side agreed to the picosecond; the capture clock did not: behind the entry
gate of ``u_chan_est/g_entry[2]`` the session saw 2.0, 11.1 and 5.0 fF where
sign-off saw 3.4, 20.8 and 9.7 fF, so its capture edge came 14.5 ps early.
``report_parasitic_annotation`` in the session::

  Found 1227 unannotated drivers.
  Found 22 partially unannotated drivers.

Sign-off takes the tree builder's escaped slashes out of instance and net
names before it extracts (``clknet_3_5__leaf_u_chan_est\/entry_clk\[2\]``
becomes ``clknet_3_5__leaf_u_chan_est/entry_clk\[2\]``), so its parasitics
name those nets in that form, and the flow's database, read as it is, matches
none of them: most of the clock tree was timed with pin loads only. This is
also why the sessions read hold up to 13 ps better than sign-off in the runs
before (scripts/eco_repair.tcl said so without a cause).

Fix
---

``scripts/eco_names.tcl``: each ECO session renames the same way after it
reads the database, gives the names back before it writes it, and stops
unless every loaded net has parasitics, apart from nets that earlier
sessions of the round created or split (their cells are in the round's list
of touched objects). Both ECO sessions (repair and clock) use it.

* The same path, renamed: ``-0.0024 slack (VIOLATED)``, as sign-off; 1,112
  names changed; 671 drivers left unannotated, all without a load (the
  tree's dummy loads), which the check lets pass.
* The check on the bad input, the session without the renaming::

    Error: eco: 600 loaded nets without parasitics, from {clkbuf_0_u_chan_est\/entry_clk\[0\]/Y} ...

* The round's sessions in a row on a copy of the routed top of c47fa11
  (clock, func SS, func FF), each passing the check::

    eco: every loaded net has parasitics, but 0 that earlier sessions of the round touched
    eco clock: 4 clock pins buffered            (u_combine/u_odd/add_old_q[20] at 86.1 ps, unseen before)
    eco: every loaded net has parasitics, but 12 that earlier sessions of the round touched
    eco func SS: 75 cells added, 58 resized or moved, 0 removed
    eco: every loaded net has parasitics, but 211 that earlier sessions of the round touched
    eco func FF: 96 cells added, 0 resized or moved, 0 removed

A second pass that failed
-------------------------

A touch-up after the round's route was tried on a copy of that partition:
one session that repairs hold at FF with sign-off's figures and routes only
what it changed inside an incremental global route, in the order that the
tool's notes on ECO rounds give. With a 15 ps margin it found 1,076
endpoints; with 3 ps it inserted one hold buffer for the -2.4 ps endpoint and
marked two nets. The detailed route then stopped after five minutes::

  [ERROR DRT-1231] Pin u_lanes/u_lane0/buffer\[141\]$_DFFE_PP_/SE does not have access point

on a net that the session had not touched, as in the top's round of c47fa11.
The touch-up is not part of the flow; the renaming above is meant to make
the round's own repair reach sign-off's figures, so that only the reroute's
own variation is left.
