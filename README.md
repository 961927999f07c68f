# Tarija-DDC

Tarija-DDC is a delay/Doppler compensator for GNSS reflectometry in IHP
SG13G2. It takes 2-bit I and Q samples from four RF front ends at 16.368 Msps,
tracks 24 direct and reflected GPS L1 channels from delay and Doppler models
that the host loads over SPI, and streams early, prompt and late correlations
to the payload FPGA over an 8-bit results port. Four lanes of six channels
each hold a cubic Farrow interpolator, a carrier NCO and rotator, a C/A code
generator and the correlators; a shared loop unit folds the early-minus-late
residual back into each channel's model. The core clock is 137.5 MHz, and the
chip is one flat level, `ddc_chip`, with nine SRAMs in a 64-pad frame.

![Placed design: pad ring, L-shaped core with the northeast notch, SRAM columns and spine](doc/layout.png)

The picture shows the placed design of commit `cd4c4d8`. The chip is not
signed off: it has been taken through placement, with a first clock tree and
global route as trials.

## Targets and results

The synthesis, placement, floorplan, equivalence, early sign-off, bench,
coverage and mutant figures come from commit `947b64e`. The clock tree and
global route figures are trials on the larger outline of commit `cd4c4d8` and
have not been repeated since the area came down. Each row names the run that
produced it.

| target | specification | measured | run | status |
|---|---|---|---|---|
| real-time drain, records in 40,000 core cycles | 96 or more | 96 | bench `test=workload` | met |
| busy span of a round | 1,680 cycles or less | 1,680 | bench `test=workload` | met |
| idle at a channel switch | 24 cycles or less | 24 | bench `test=workload` | met |
| dump-to-update latency | 16 cycles or less | 14 | bench `test=workload` | met |
| standard cells | about 31,000 | 42,281 (48,215 placed) | synthesis, placement (`area_reduction`) | open |
| utilization over the area left by SRAMs, halos and notch | 53% | 52.8% | floorplan check (`area_reduction`) | met |
| core clock, setup at slow corner, placed | 7.2727 ns | WNS +0.946 ns, ideal clocks | `area_reduction` | met at placement |
| setup and hold after the clock tree | 0 or better | setup +0.571 ns, hold +0.100 ns (placed wires) | `spine_400` | trial only |
| global-route overflow | 0 | 267 tracks over the adjusted capacity, all with free tracks; hold -0.083 ns | `spine_400` | open |
| scan chains balanced | within 5% | 1,649/1,648/1,648/1,648 | floorplan check (`area_reduction`) | met |
| equivalence of the placed netlist to the RTL | proved | proved in 13 s | `make equiv` (`area_reduction`) | met |
| early sign-off of constraints | pass | PARTIAL (lock, sdc, constrained, exceptions pass) | `make early` | met |
| mutants, all modules | 26 of 30 | 27 of 30 | sign-off mutants | met |
| mutants, control logic | 14 of 20 | 19 of 20 | sign-off mutants | met |
| coverage | 90% lines and branches | passed | sign-off coverage | met |
| routing, DRC, LVS, IR drop, EM, sign-off timing | clean | not run | | open |

Run records are in `runs/`, with the run table in `runs/runs.csv`.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact reference model and its
generated cases, the full RTL at four lanes, the self-checking testbench with
its ten runs, constraints by mode, and the flow through placement on the
designed floorplan with scan inserted and stitched, proved equal to the RTL.

Open:

- The cell count is about 36% over the plan's estimate. Four lanes are kept
  because three would serve only 18 of the 24 channels.
- Global route exceeded the adjusted capacity by 267 tracks in the spine,
  and hold on global-route wires was 83 ps short, on the earlier outline. The
  smaller outline has not been routed yet.
- Four mutants survive; `tb/README.rst` lists them.
- Detailed routing, the GDS with seal ring and fill, and a full sign-off run
  are not done. Each miss stands in `signoff/pending` once that run exists.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, Python 3 and the sign-off
command `signoff`, which is the project's sign-off. The IHP SG13G2 kit is read
from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | model self-tests, the bench runs and the runs at LANES = 3 and 5 |
| `make place` | synthesis, outline, floorplan, power grid and placement with scan |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | early sign-off of the constraints on the placed design |
| `make cts`, `make grt` | clock tree and global route trials |

`make test` is the test command. Continuous integration runs `.ci/run`.
