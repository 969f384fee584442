Registers of the top's own logic (synthesis trials of 2026-12-26)
================================================================

The top's own logic synthesizes to 33,500 logic cells with 6,428 flops
against sign-off's size bar of 24,750 (signoff/pending, gf_rx:size). The
synthesis trials of runs/2026-12-26-size-trials.rst found no setting under
the bar, the best being 29,535 with every module flattened but the clock and
reset cells and the relaxed ABC script. These trials changed the RTL of the
top's units in a scratch clone and measured each change by synthesis. None
of it is in rtl/. runs/2026-12-26-top-registers.patch holds the RTL of the
trial NOA7 below against 2de58bf's rtl/, for ``git apply``.

Method
------

Each trial was synthesized twice. "hier" is the committed flow
(``make synth-rx`` with the trial's files in the file list), which
reproduced 33,500 logic cells and 6,428 flops on the committed RTL. "flat"
is the setting of the size trials (clock cells kept, relaxed ABC script),
which gave 29,457 on the committed RTL against 29,535 in that record.
Logic cells are the synthesized cells without buffers, ties and macros,
counted from the synthesis report. A repeated run gave the same counts, but
an unchanged unit moved by up to about 180 cells when other units changed,
so smaller differences are noise. Sign-off's own size check was not run.

Function was checked with the combine unit bench (five seeds), the detect
unit bench (4, 6, 8 and 12 hypotheses) and the top bench
(``signoff run signoff/gf_rx.toml --only bench``, 21 runs). Timing was read
by OpenSTA at SS on the synthesized netlists, register to register, with
ideal clocks and no wires. Equivalence, gate simulation, coverage, mutants,
macro pin paths and placement were not run on any trial.

Changes
-------

====== ============================================================ ==============
change what it does                                                  logic cells
====== ============================================================ ==============
A      no read-ahead FIFO in the output stage (720 flops)            -4,100
A2     read-ahead FIFO of depth 2 in place of 3                      about -1,000
B1     each engine holds a word once from arrival to write           -724
B3     one write word and one read selection per engine              -1,257
C2     carry-save panel sum, lookup stage removed                    -284
D3, D4 selection at one polarization a cycle                         about -2,000
E      decoder header formatted from the device table                -483
====== ============================================================ ==============

Results
-------

========================================== ========== ========== ==========
trial                                      hier logic hier flops flat logic
========================================== ========== ========== ==========
committed RTL                              33,500     6,428      29,457
ALL4 (A, B1, B3, C2, D3, E)                24,590     4,483      21,252
NOA7 (A2, B1, B3, C2, D4, E)               27,336     5,229      23,987
========================================== ========== ========== ==========

The top bench passes all 21 runs on NOA7. With A it fails workload and
clock_stop. In workload the header of beat 2123 names region 3 where the
model expects region 2, because the reference model frees a region at the
end of its last slot and the slower readout moves a later admission. The
clock_stop failure was not diagnosed. The combine bench fails one check of
seed 3 under A and A2, which expects 192 data beats in 191 cycles (478 and
239 cycles). The detect bench passes with D3 and D4, the last selection
result moving from 187 to 308 cycles after symbol 11 against a bound of
543. B1 assumes that words reach one engine at least 4 cycles apart, and
traffic in lockstep gives at least 6.

Worst register-to-register slack on ideal wires was 254 ps for the
committed RTL in the flat setting and 205 ps for NOA7, at the panel sum's
index modulo 18 (304 ps in the hier setting).

Next
----

NOA7 with the flat setting is the one set measured under the bar (23,987
against 24,750) with the top bench passing. It changes the interface
document's sentence on successive decoder beats and the combine bench's
seed 3 check, and the FIFO pointers of A2 need one bit fewer to pass the
lint. Only the whole flow and sign-off can tell whether it closes timing
and how far the size check's own count differs from these figures.
