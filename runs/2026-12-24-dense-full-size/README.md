# Dense mode at full size, to the end

`make sim-top-full-dense` ran both variants to their end on the sources of
commit 183bbc7 (RTL unchanged from commit e5a5833 but for the registered
engine abort and the trained read capture), with the commands and the frame
limits given in the run record "Dense mode at full size and at 512 input
channels" of 2026-12-23. Both runs passed. They took 13,454 s (F) and
14,820 s (S) of wall time against the limit of 16,200 s, beside four to
nine place-and-route runs.

| Figure | S, pairs 1, 2, 3, 4, 6 | F, pairs 1, 2, 4 |
|---|---|---|
| Checks | 15,558 passed, 0 failed | 17,588 passed, 0 failed |
| Frames per camera | 7 sent, 4 processed, 0 dropped, 0 aborted | the same |
| Copy frame | 60.861 to 61.130 ms | 60.736 to 61.257 ms |
| Frame limit | 62.302 ms | 62.444 ms |
| Largest latency | 61.709 ms | 62.715 ms |
| Datagrams | 1,184 | 1,344 |

The last lines of the two runs:

    run_top: exit status 0 after 14820 s wall, 325077.067 us simulated
    run_top: passed, summary: 15558 passed, 0 failed
    run_top: exit status 0 after 13454 s wall, 317459.067 us simulated
    run_top: passed, summary: 17588 passed, 0 failed

## Not run

The too-many-dense case at full size, and both runs on the sources after
commit 183bbc7: the byte count of the read capture (commit 9968d46) and the
registered training result (merge ae105f8) change the shell, not the
engines, and no full-size run has covered them.
