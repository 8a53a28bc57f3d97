# Shell units out of context

The camera port, the scheduler and the host window were synthesized alone
from commit b8ca28b (`synth_ecp5 -nowidelut`, `cam_port` with CAMERA=0) and
placed and routed with `nextpnr-ecp5 --out-of-context --freq 133
--placer static`, seeds 1 and 2, against a third over their 100 MHz `clk_mem`
and 50 MHz `clk_ctl`.

| Unit | Clock | Seed 1 | Seed 2 |
|---|---|---|---|
| `cam_port` | clk_mem | 136.5 MHz | 139.7 MHz |
| `cam_port` | cam_pclk | 224.4 MHz | 209.0 MHz |
| `scheduler` | clk_mem | 151.8 MHz | 140.4 MHz |
| `mem_window` | clk_mem | 173.0 MHz | 160.4 MHz |
| `mem_window` | clk_ctl | 186.9 MHz | 188.3 MHz |

Each meets 133 MHz alone, so their misses on the full device come from
placement and from the paths between units, not from their own logic. The
engine copy, `hram_unit`, `mem_port_cdc`, `out_reader` and `eth_tx` were timed
alone earlier (engine timing record and the specification's measured
results). `burst_merge`, `burst_slice`, `regbank` and `eth_unit` as a whole
were not timed alone.
