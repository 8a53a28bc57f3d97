# Read-capture budget of the trained delay

The build's read capture oversamples RWDS and DQ through a fixed delay, and
its budget is negative on both sides. The three replacements worked out
before were a delay tracked continuously to RWDS, sampling every 1.25 ns on a
400 MHz edge clock, and the DQS block. None of them could be built: the first
did not close, the second breaks its edge clock's pulse width, and the third
needs a DLL lock range that no ECP5 document available to the project gives.
The capture is now specified as a `DELAYF` on every DQ and RWDS input, one
shared code and one `clk_cap` edge, both found by training on a pattern that
the controller writes itself (`doc/timing.rst`, HyperRAM read capture).

`flow/capture_budget.py` (commit 1e5f2ce) applies the training rule at every
position of the byte window against the `clk_cap` edges, in 1 ps steps, for
delay steps of 20, 25 and 30 ps and a `clk_cap` duty of 45, 50 and 55 %. It
ran by hand in about 1.3 s a run. `capture_budget.txt` has the stated
figures, `capture_budget_tdss_0.80.txt` the 0.80 ns skew of 100 MHz parts and
`capture_budget_tdss_1.00.txt` a skew that must fail.

    capture_budget: window at the cells: early side 1.354, late side 1.462, width 2.817 ns
    capture_budget: step 20 ps, duty 45 %: sweeping the window position
    capture_budget:   distance early 0.640 late 0.640, shortest run 60 codes, margin early 0.176 late 0.176
    capture_budget: step 20 ps, duty 50 %: sweeping the window position
    capture_budget:   distance early 0.680 late 0.680, shortest run 68 codes, margin early 0.212 late 0.212

## Margins

Worst of the early and late side, in ns.

| Capture | tDSS, tDSH | 45 % | 50 % | 55 % |
|---|---|---|---|---|
| Build, oversampling | 0.45 | −0.602 | −0.602 | −0.602 |
| Build, oversampling | 0.80 | −0.952 | −0.952 | −0.952 |
| Trained, 20 ps a step | 0.45 | 0.176 | 0.212 | 0.176 |
| Trained, 25 ps a step | 0.45 | 0.320 | 0.365 | 0.320 |
| Trained, 30 ps a step | 0.45 | 0.464 | 0.518 | 0.464 |
| Trained, 20 ps a step | 0.80 | 0.003 | 0.068 | 0.003 |
| Trained, 20 ps a step | 1.00 | fails | fails | fails |

The worst distance from the trained sample to a window edge (0.640 ns at
20 ps) is far below half the window, because the delay range (124 × 20 ps)
is shorter than the 2.75 ns between a falling and the next rising edge at
45 % duty. Where the window runs past the end of the range, the rule centres
the sample on the part of the window that it saw. The shortest run chosen at
any position is 60 codes, above the 40 codes below which a training fails.
At 0.80 ns of skew the budget closes by 0.003 ns only, so the board must fit
parts with at most 0.45 ns.

`tests/cases/capture_pack/run.sh` ran on the test files of commit 1aa00cf:
the trained design's cells (its case `track`) and both DQS cases routed and
packed without a warning, and the mixed gearing case gave the warning it
must, 4 passed and 0 failed in 17 s.

## Earlier capture designs

The interface timing document carried these figures until the trained capture
was built. The build it replaced sampled DQ and RWDS on both edges of
`clk_cap`, with RWDS through a `DELAYG` of 50 steps (1.25 ns at an assumed
25 ps) and the routed 0.100 ns from the delay back into the RWDS cell, so RWDS
reached its register 1.35 ns after DQ. At 45 to 55 % duty the kept sample lay
1.35 to 4.10 ns after the strobe edge, against an eye of 0.45 to 4.55 ns.
After the `DELAYG` tolerance (±0.25 ns, assumed), the `IDDRX1F` setup and hold
of both cells, board skew, clock skew, pin mismatch and jitter, the margins
were −0.052 ns early and −0.602 ns late, and −0.402 and −0.952 ns with tDSS
and tDSH of 0.80 ns. Moving the delay cannot fix that, because the sum of
both sides is fixed.

Of the three dropped designs, the tracked delay closed on neither side at
0.80 ns and its review found nine faults (design review, Tracked read capture,
not built). Sampling every 1.25 ns on a 400 MHz edge clock
(`rtl/mem/hram_io2.sv`, written but not in the build) closed by calculation,
but its edge clock breaks the 1.25 ns minimum pulse width at 45 % duty, its PLL
runs at the top of its range and nextpnr reports its combined gearing cells
as unofficial and unsupported. The DQS block (`DQSBUFM` with `DDRDLLA`) would
need x2 gearing cells, a read gate trained against tCKD and a model of the
block, and the parts of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note read (its contents, section 5.13 and section 6) and of the
family data sheet give no lowest frequency at which the DLL locks. Table 6.1
of the note gives only a maximum of 400 MHz.

## Not checked

Every `DELAYF` figure, the part's tDSS, tDSH and CR0 codes, the drift, the
fast change of the round trip and the jitter are assumed. The design has no
RTL and was not simulated, so the rule's behaviour was checked only in the
script and its unit tests. Data-dependent delay beyond that of the training
pattern is not in the budget. The design has not been reviewed.
