# Tarija-DDC

Tarija-DDC is a delay/Doppler compensator for GNSS reflectometry in IHP
SG13G2. It takes 2-bit I and Q samples from four RF front ends at 16.368 Msps,
tracks 24 direct and reflected GPS L1 channels from delay and Doppler models
that the host loads over SPI, and streams early, prompt and late correlations
to the payload FPGA over an 8-bit results port. Four lanes of six channels
each hold a cubic Farrow interpolator, a carrier NCO and rotator, a C/A code
generator and the correlators, and a shared loop unit folds the
early-minus-late residual back into each channel's model. The core clock is
137.5 MHz, and the chip is one flat level, `ddc_chip`, with nine SRAMs in a
64-pad frame with seal ring and fill. Release 1.2 flags each channel whose
delay leaves the lanes' range of 2 to 500 samples (`CH_RANGE` and
`IRQ_STATUS` bit 4, interface revision 2), added as an ECO on the routed
layout of release 1.1. Release 1.3 adds islands of spare cells and
revision cells for the low byte of `ID` to the routed layout of release
1.2, so that a later fix can change the metal masks alone. Release 1.4 is
the first such revision: it adds an active-low option for `irq`
(`IRQ_ENABLE` bit 7) and sets the silicon revision to 3 by rewiring five
spare cells and one revision bit of release 1.3, with every base layer and
both top metals unchanged. Release 1.5 is a second die, the five-lane
derivative `ddc_chip_l5` with 30 channels and eleven SRAMs in its own
outline, pin-compatible with the four-lane chip.

![Floorplan of the routed chip: pad ring, SRAMs by lane, the spine, the empty northeast notch and the south band, with cells shown and wires hidden](doc/floorplan.png)

The picture shows the floorplan of the routed chip with its wires hidden
(`make floorplan-picture`); `doc/layout.png` shows the same chip with its
wires (`make picture`), `doc/clock_tree_full.png` every clock net by
domain (`make clock-tree-picture`) and `doc/spares.png` the spare cell
islands (`make spare-picture`). All four are drawn from the layout of
release 1.4. The RTL of release 1.1 is frozen
at commit `bdfd3d8` and stays as it is; releases 1.2, 1.3 and 1.4 change it
only by the patches in `eco/`, `eco/1.3/` and `eco/1.4/`, and the specification
(`doc/plan.rst`) gives the outline frozen with it.

![Spare cell islands over the floorplan: each island at the centre of its gates, flip-flops that lie away from their gates linked to them, and the revision cells](doc/spares.png)

## Release 1.5

Release 1.5 is a second die, the five-lane derivative `ddc_chip_l5`. It
carries the function of release 1.4 at five lanes: 30 direct and reflected
channels, six per lane, with eleven SRAMs (five windows, five state SRAMs
and the FIFO), in the same 64-lead package with the same pads in the same
order on every side, so the board, the payload FPGA and the host software
carry over. The host sees 30 channels, `ID` 0x0DDC_0503 and a higher supply
current (interface, "Five-lane derivative"; integration notes, "Five-lane
derivative"). The top is `ddc_chip` from the locked RTL with the patches of
releases 1.2 to 1.4 at `LANES` = 5, which `eco/1.5/lanes.patch` sets as the
default; `eco/1.5/` also holds the bench at five lanes. It is a new layout
on the four-lane chip's stage scripts with its own settings, outline and
hook in `flow/ddc_chip_l5/` (`make BLOCK=ddc_chip_l5 ...`), at every target
of the four-lane chip, and `signoff/ddc_chip_l5.toml` signs it off against
the locked limits of the derivative with goals of its own (plan, "Five-lane
derivative"; run record "First layout of the five-lane derivative").

![Floorplan of the five-lane derivative: the FIFO at the west column's north end, lanes 0 to 2 below it, lanes 3 and 4 in the east column below the empty notch, the spine and the south band, with cells shown and wires hidden](doc/ddc_chip_l5/floorplan.png)

The west column holds the FIFO at its north end against the spine, over a
100 um channel of rows, and lanes 0 to 2 below it; lanes 3 and 4 fill the
east column below the notch; the capture stands at the spine's north end
and the loop unit spreads along the spine's east part. The core is
1,968.96 x 1,765.26 um and the die 2,700 x 2,500 um. 135 compact islands of
spare cells, fixed before placement on a cover of the rows, put every spare
type within 150 um of every standard cell, and each revision bit's two
ties stand side by side at the gate that reads it, so that a change of the
bit is a Metal1, Via1 and Metal2 edit (`make revision-trial`).
`doc/ddc_chip_l5/` holds the derivative's layout, clock tree and spare
pictures, and `doc/ddc_chip_l5.rst` its pad table and spare islands.

Release 1.5 is commit `90763e0`, and the derivative is signed off. Two
runs on clean clones of it, each beside a copy of the locked files so that
the lock check compares, rebuilt the derivative from RTL to filled GDS
byte-identical to the layout of the record run `signoff_15` (`final.def`
SHA-256 beginning `cc795f73b9bef1e6`): `make signoff` ended with SIGNOFF
PASS (30 checks passed, the lock, goals and record among them), and every
own check passed (run `release_make_15`, 83 minutes at eight flow threads
and four sign-off jobs, beside the other runs); `signoff run
signoff/ddc_chip_l5.toml --release` ended with SIGNOFF PASS with nothing
open (run `release_bar_15`, 73 minutes). A third clean clone ran `make
signoff-14`: it rebuilt release 1.4's `final.def` byte-identical to
`release_make_14`'s (`ee84c3d2fa80f995`) and ended as that run did, SIGNOFF
OPEN with 30 checks passed and the one goal of the frozen check open (run
`release_make_14b`). Every 1.5 figure below comes from `signoff_15`
(commit `d7da12e`, the same layout, whose figures `runs/signoff.csv`
records and the release runs' record check matched) or the own checks on
that layout, unless the row names another run (run record "Release 1.5
sign-off runs").

| target | specification or goal | 1.4, four lanes (`release_make_14`, `0ed8d28`) | 1.5, five lanes (`signoff_15`, `d7da12e`) | status |
|---|---|---|---|---|
| sign-off command, both modes, three corners | SIGNOFF PASS | SIGNOFF OPEN, 30 checks passed, the goals open on cells added 1 (fault of the check) | SIGNOFF PASS, 29 checks passed, goals 7 of 7; `release_make_15` 30 passed with the lock, `release_bar_15` (`--release`) SIGNOFF PASS | met |
| channels, `ID` | 24, 0x0DDC_0403; 30, 0x0DDC_0503 | 24, 0x0DDC_0403 | 30, 0x0DDC_0503 | met |
| real-time drain, records in 40,000 core cycles | 96 or more; 120 or more | 96 | 120 | met |
| busy, switch idle and update cycles | 1,680, 24, 16 or fewer | 1,680, 24, 14 | 1,680, 24, 14 | met |
| dump and update bus stages at the farthest lane (`make bus-timing`) | met at the slow corner | - | every stage met; lane 0's dump stage +1.492 ns, the least +0.312 ns (loop unit) | met |
| standard cells at synthesis | about 31,000; about 38,000 (size check: 1.5 times 62,000; 76,000) | 41,846 | 50,284 | reported |
| die (outline goal) | 5,913,000 um2; 6,750,000 um2 | 2,700 x 2,190 um | 2,700 x 2,500 um, 6,750,000 um2 | met |
| utilization over the L less SRAMs, halos and notch (`make check-final`) | 53% +- 2 | 54.6%, spares apart | 54.3%, spares apart | met |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.392 ns (shift +0.942 ns) | +0.312 ns (shift +0.847 ns) | met |
| hold at slow and fast corners | 0 or better | +0.099 ns | +0.058 ns (shift, fast corner); functional +0.116 ns | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | setup +2.141 ns, hold +1.237 ns | setup +1.855 ns, hold +1.079 ns | met |
| power at the workload, typical corner | 38.0 mW; 47.5 mW (scaled by lane) | 26.35 mW | 33.38 mW | met |
| clock power at the workload | 9.0 mW; 11.25 mW | 7.11 mW | 9.90 mW | met |
| static IR drop per rail | 3% | 0.369% VDD, 0.315% VSS | 0.433% | met |
| DC electromigration at 125 C (estimate) | within limits | worst 46% Metal1 at cell pins | worst 45% Metal1 at cell pins, 15% grid vias | met |
| clock tree skew, slow corner (`make clock-skew`) | 0.25 ns | `core_clk` 0.248, `scan_clk` 0.248 ns | `core_clk` 0.224, `scan_clk` 0.224, others 0.089 to 0.169 ns | met |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | met |
| scan: four chains within 5%, flushed | 5% | 1,651/1,705/1,650/1,650 | 1,990/1,989/1,990/1,989 (0.1%), all four flush; 135 spare flip-flops off the chains | met |
| four-state reset, no control output unknown | none unknown | none | none | met |
| spares: distance from every cell to every type (`make spare-map`) | 150 um or less, about 2% of the placed cells | gates 155.2 to 195.4, flip-flop 230.9 um (1,056 spares, 96 islands) | 140.0 um (135 islands, 1,485 gates and 540 ties, 2.3% in gates, 3.1% with ties) | met; 2% not met |
| revision bit change (`make revision-trial`) | Metal1, Via1 and Metal2 alone | Via1, Metal2, Via2, Metal3 | every bit on Metal1, Via1 and Metal2 before and after | met |
| equivalence | proved | 1.4 netlist to its RTL | placed and routed netlists to the five-lane RTL | met |
| hand-off views read back | 14 checks | 14 passed | 14 passed | met |
| coverage | 90% lines and branches | 99.8% / 99.5% | 99.8% / 99.5% | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 in `signoff_15`; 29 of 30, 20 of 20 with the better tests of mutants 96 and 100 (run record "Bench of the five-lane derivative"), survivor 29 proved equivalent at five lanes | met |

## Release 1.4

Release 1.4 is the chip's first revision in the metal masks alone. A board
whose interrupt input is active low can now set `IRQ_ENABLE` bit 7, which
makes `irq` active low, and `ID` reads 0x0DDC_0403 (silicon revision 3).
`irq` stays a registered output, `STATUS` bit 2 reads its level, and a
reset by `rst_n` returns the bit to 0, so the pin is low until the host
sets it again (interface, "Interrupt pin"). The change uses five spare
cells of island `spare_i001` (the scan flip-flop, the multiplexer, the XOR,
the AND and the OR), which `flow/metal_changes.tcl` rewires on the routed
database of release 1.3, and moves revision bit 0 to its tie-high. No cell
is added, removed, moved or resized; 20 nets are routed again and every
other net keeps its wires, the clock tree's included. The new wires and
vias lie on Via1 to Via4 and Metal2 to Metal5, and Metal1, every base layer,
TopMetal1, TopMetal2, TopVia1 and TopVia2 are equal to release 1.3's GDS.
The RTL and bench changes are patches in `eco/1.4/`, and
`signoff/ddc_chip_metal.toml` signs off the chip with the same limits, a
`[frozen]` table against release 1.3's layout that keeps its netlist,
placement, base layers, clock tree and top metals, and goals of its own
(plan, "Metal-only revision 3"; run record "Metal-only revision 3 on
release 1.3").

Release 1.4 is commit `0ed8d28`, and it is not signed off. Two runs on
clean clones of it, each beside a copy of the locked files so that the lock
check compares, gave these verdicts (run record "Release 1.4 sign-off
runs"): `make signoff` rebuilt releases 1.1 to 1.4 byte-identical to their
release runs, the sign-off command ended with SIGNOFF OPEN (30 checks
passed, the lock among them, the goals open), and every own check, the
spare map, the comparisons with release 1.3, the view read-backs, the
reports and the pictures passed (run `release_make_14`, 72 minutes at eight
flow threads and four sign-off jobs, beside the other run); `signoff run
signoff/ddc_chip_metal.toml --release` ended with SIGNOFF FAIL on the same
goal (run `release_bar_14`). The goal is the frozen check's count of added
cells, 1 against none: revision bit 0's tie-high has no connection in
release 1.3, and the check counts a cell only while one of its pins is
connected, although its own placement and base layer items see no cell
added. The miss stands in `tb/pending` as a fault of the check, and `make
metal-wires`, which compares every component and net of the two DEFs,
stands in for it. `make signoff-13`, `make signoff-12` and `make
signoff-11` sign off the earlier releases from the same commit.

Every 1.4 figure below comes from `release_make_14` (commit `0ed8d28`),
every 1.3 figure from `release_make_13` (commit `1aaee7a`), unless the row
names another run. `runs/signoff.csv` holds the figures of release 1.4 as
the run `signoff_14` (commit `13f0e95`, the same layout, `final.def`
SHA-256 beginning `ee84c3d2fa80f995`) recorded them.

| target | specification or goal | 1.3 (`release_make_13`, `1aaee7a`) | 1.4 (`release_make_14`, `0ed8d28`) | status |
|---|---|---|---|---|
| sign-off command, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF OPEN, 30 checks passed, the goals open on cells added 1 (fault of the check, `tb/pending`); SIGNOFF FAIL with `--release` (`release_bar_14`) | open |
| active-low `irq`, silicon revision 3 | as specified | not present; `ID` 0x0DDC_0402 | `irq_polarity` and `regs_irq` pass at 4, 3 and 5 lanes; `ID` 0x0DDC_0403 | met |
| cells added / removed / moved / resized against 1.3 | 0 / 0 / 0 / 0 (goals) | - | frozen check 1 / 0 / 0 / 0; DEF comparison 0 / 0 / 0 / 0 | open (tool) |
| nets rerouted, every other net's wires kept | 20 or fewer (goal), `make metal-wires` | - | 20, every other net and component equal | met |
| masks changed | Metal1 to Metal5 and Via1 to Via4 only | - | Via1 to Via4 and Metal2 to Metal5; the other 30 GDS layers equal (`make metal-gds-compare`) | met |
| spares | - | 1,056 tied | 5 in use (island `spare_i001`), 1,051 tied (`make metal-spare-map`) | reported |
| distance from a standard cell to an island's centre | 150 um or less | 149.5 um | 149.5 um | met |
| distance to the nearest free spare of each type (`make metal-spare-map`, run record "Metal-only revision 3 on release 1.3") | 150 um or less | gates 155.2 to 163.9 um, flip-flop 230.9 um | AND 195.4, OR 191.8, multiplexer 191.8, XOR 184.5, other gates 155.2 to 163.9, flip-flop 230.9 um | open |
| layers of a revision bit's change | Metal1 and Metal2 | 7 of 8 nets take a Metal3 hop | bit 0: Via1, Metal2, Via2, Metal3 | open |
| polarity register: leaf, reset, chain | free `core_clk` leaf, core reset, chain within 5% | - | `clknet_leaf_56__0505_` (4 sinks), core reset, chain 1 after `u_spi.bus_request` | met |
| power at the workload, typical corner | 38.0 mW or less | 26.35 mW | 26.35 mW | met |
| clock power at the workload | 9.0 mW or less | 7.10 mW | 7.11 mW | met |
| clock tree skew, slow corner (`make clock-skew`) | 0.25 ns and 1.3's 0.248 ns or less | `core_clk` 0.248, `scan_clk` 0.248 ns | `core_clk` 0.248, `scan_clk` 0.248 ns; the new flip-flop's leaf 14.6 ps later, other sinks within 2 ps (run `metal_partial`) | met |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.392 ns (shift +0.943 ns) | +0.392 ns (shift +0.942 ns); new paths +1.79 ns (stage, run `metal_stage2`) | met |
| hold at slow and fast corners | 0 or better | +0.099 ns | +0.099 ns | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | setup +2.142 ns, hold +1.237 ns | setup +2.141 ns, hold +1.237 ns | met |
| real-time drain, records in 40,000 core cycles | 96 or more | 96 | 96 | met |
| static IR drop per rail | 3% | 0.369% VDD, 0.315% VSS | 0.369% VDD, 0.315% VSS | met |
| DC electromigration at 125 C (estimate) | within limits | worst 46% Metal1 at cell pins | worst 46% Metal1 at cell pins | met |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | met |
| scan: four chains within 5%, flushed | 5% | 1,651/1,704/1,650/1,650 | 1,651/1,705/1,650/1,650 (3.3%), all four flush; 95 spare flip-flops off the chains | met |
| four-state reset, no control output unknown | none unknown | none | none; seen to fail with the polarity register unreset | met |
| equivalence | proved | 1.3 netlist to its synthesis and RTL | 1.4 netlist to the resynthesized 1.4 RTL (6 of 6 items) and the RTL | met |
| hand-off views read back | 14 checks | 14 passed | 14 passed | met |
| coverage | 90% lines and branches | 99.8% / 99.5% | 99.8% / 99.5% | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (survivor mutant 29, proved equivalent) | met |

## Release 1.3

Release 1.3 prepares the chip for a fix in the metal masks alone. It adds
96 islands of spare cells to the routed layout of release 1.2, each with one
two-input NAND, NOR, AND and OR, an inverter, a buffer, a 2:1 multiplexer,
an AOI, an OAI, an XOR and a scan flip-flop with reset, tied on ties of its
own with outputs open, and it takes `ID` bits 7:0 from eight revision
cells, each a tie-high and a tie-low cell abutted, of which one drives the
bit. `ID` still reads 0x0DDC_0402, and no cell of release 1.2 moves. The
RTL change is a patch of its own in `eco/1.3/`, applied after 1.2's, and
`signoff/ddc_chip_spares.toml` signs off the chip with the same limits, a
`[frozen]` table that keeps release 1.2's netlist but for the named spares,
revision cells and read path, and goals of its own (plan, "Spare cells and
revision bits"; run record "Spare cells and revision bits as an ECO on
release 1.2").

Release 1.3 is commit `1aaee7a`, signed off by two runs on clean
clones of it: `make signoff` rebuilt releases 1.1 and 1.2, the 1.3 stage and
the filled GDS, the sign-off command ended with SIGNOFF PASS, and every own
check, the spare map, the view read-backs and the reports passed (run
`release_make_13`, 78 minutes on this 15-core machine at eight flow
threads and four sign-off jobs, beside the other run); `signoff run
signoff/ddc_chip_spares.toml --release` ended with SIGNOFF PASS with nothing
open (run `release_bar_13`). `make signoff-12` and `make signoff-11` sign off
releases 1.2 and 1.1 from the same commit.

Every 1.3 figure below comes from `release_make_13` (commit
`1aaee7a`), every 1.2 figure from `release_make_12` (commit
`d3cefe2`), unless the row names another run. `runs/signoff.csv` holds the
figures of release 1.3 as the run `signoff_13` (commit `235695b`, the same
layout) recorded them.

| target | specification or goal | 1.2 (`release_make_12`, `d3cefe2`) | 1.3 (`release_make_13`, `1aaee7a`) | status |
|---|---|---|---|---|
| sign-off command, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks (frozen with the netlist kept) | met |
| spare cells | about 2% of the standard cells, 800 to 1,000 | none | 1,056 in 96 islands (96 of each type), 384 ties, 2.0% of 52,792 | 2% met, range exceeded |
| distance from a standard cell to an island's centre (`make spare-map`) | 150 um or less | - | 149.5 um | met |
| distance to each spare type of the nearest island | 150 um or less | - | gates 168.3 um (495 cells beyond), flip-flop 230.9 um (1,704 beyond) | open |
| islands among each unit's cells (register file, SPI port, loop unit, results formatter, each lane's control) | two or more | - | 5, 2, 6, 4 and 3, 2, 2, 4 | met |
| revision cells: `ID` low byte from tie pairs, changed on Metal1 or Metal2 alone | 0x02, Metal1 and Metal2 | constant | 0x02; 7 of 8 nets take a Metal3 hop at their pair | open |
| cells added / removed / moved / resized (frozen, against 1.2) | 2,200 / 227 / 0 / - (goals) | 998 / 323 / 0 / 0 (against 1.1) | 1,915 / 227 / 0 / 0 | met |
| nets rerouted | 4,000 or fewer (goal) | 2,845 (against 1.1) | 2,565 | met |
| metal-only dry run: spare buffer into a net, base layers and top metals kept (`make spares-dry-run`) | frozen passes, GDS layers kept | - | frozen and equiv pass; 30 kept GDS layers equal | met |
| power at the workload, typical corner | 38.0 mW or less | 26.32 mW | 26.35 mW | met |
| clock power at the workload | 9.0 mW or less | 7.08 mW | 7.10 mW | met |
| clock tree skew, every sink at its active edge, from the pad's core pin, slow corner (`make clock-skew`) | 0.25 ns or less; 1.3 keeps 0.241 ns or better | `core_clk` 0.241, `scan_clk` 0.241 ns | `core_clk` 0.248, `scan_clk` 0.248 ns | 0.25 met, 0.241 missed |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.358 ns (shift +0.957 ns) | +0.392 ns (shift +0.943 ns) | met |
| hold at slow and fast corners | 0 or better | +0.099 ns | +0.099 ns | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | setup +2.145 ns, hold +1.236 ns | setup +2.142 ns, hold +1.237 ns | met |
| real-time drain, records in 40,000 core cycles | 96 or more | 96 | 96 | met |
| utilization over the area left by SRAMs, halos and notch | 53% +- 2% | 54.5% | 54.6% without the spares, 55.8% with them (floorplan check) | met |
| static IR drop per rail | 3% | 0.369% VDD, 0.275% VSS | 0.369% VDD, 0.315% VSS | met |
| DC electromigration at 125 C (estimate) | within limits | worst 46% Metal1 at cell pins | worst 46% Metal1 at cell pins, 10% grid vias | met |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | met |
| the kit's extra DRC rules | none | 0 on the release GDS (run `drc_extra_12r`) | 0 (run `drc_extra_13`, on the GDS of `signoff_13`, whose 57 layers equal the release's) | met |
| scan: four chains within 5%, flushed | 5% | 1,651/1,704/1,650/1,650 | unchanged, all four flush; 96 spare flip-flops off the chains | met |
| four-state reset, no control output unknown | none unknown | none | none | met |
| equivalence | proved | ECO'd netlist to the patched synthesis and RTL | 1.3 netlist to its synthesis and RTL (sign-off), views' netlist to the 1.3 netlist | met |
| hand-off views read back | 14 checks | 14 passed | 14 passed | met |
| coverage | 90% lines and branches | 99.8% / 99.5% | 99.8% / 99.5% | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (survivor mutant 29, proved equivalent) | met |

## Release 1.2

Release 1.2 adds the delay range flag of interface revision 2: a lane checks
the delay that each visit of an enabled channel starts from, and a delay
outside 2 to 500 samples sets the channel's bit in `CH_RANGE` (0x0015) and
`IRQ_STATUS` bit 4, which `IRQ_ENABLE` bit 4 enables onto `irq`; `ID` reads
0x0DDC_0402. Because release 1.1 is frozen and signed off, the change is an
ECO on its routed layout: the RTL and scripts of 1.1 stay as they are, the
RTL and bench changes are patches in `eco/` that make applies to a copy,
and `signoff/ddc_chip_eco.toml` signs off the ECO'd chip with the same
limits, a `[frozen]` table and goals of its own. The ECO added 998
cells, removed 323, moved and resized none, and rerouted 2,845 nets
(run record "Delay range flag as an ECO on release 1.1").

Release 1.2 is commit `d3cefe2`, and it is signed off: on a clean clone of that
commit, `make signoff` rebuilt release 1.1's layout, the ECO and the filled
GDS, the sign-off command ended with SIGNOFF PASS (30 checks, the
record, frozen and goals checks included), and every own check, the clock
skew check, the view read-backs and the reports passed (run
`release_make_12`); on a second clean clone `signoff run
signoff/ddc_chip_eco.toml --release` ended with SIGNOFF PASS with nothing
open (run `release_bar_12`). Release 1.1 stays buildable from its commit,
and `make signoff-11` signs it off from any later one.

Every 1.2 figure below comes from `release_make_12` (commit `d3cefe2`), every
1.1 figure from `signoff_11` (commit `c8da1b4`), unless the row names
another run. `runs/signoff.csv` holds the ECO's figures as the run
`signoff_12` recorded them.

| target | specification or goal | 1.1 (`signoff_11`, `c8da1b4`) | 1.2 (`release_make_12`, `d3cefe2`) | status |
|---|---|---|---|---|
| sign-off command, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (frozen included) | met |
| delay range flag, interface revision 2 | as specified | not present | `range_limits`, `range_timing` and `regs_range` pass at 4, 3 and 5 lanes | met |
| cells added / removed / moved / resized by the ECO | 1,100 / 400 / 0 / - (ECO goals) | - | 998 / 323 / 0 / 0 | met |
| nets rerouted by the ECO | 3,000 or fewer (ECO goal) | - | 2,845 | met |
| power at the workload, typical corner | 38.0 mW or less | 26.03 mW | 26.32 mW | met |
| clock power at the workload | 9.0 mW or less | 6.98 mW | 7.08 mW | met |
| clock tree skew, every sink at its active edge, from the pad's core pin, slow corner (`make clock-skew`) | 0.25 ns or less | `core_clk` 0.188, `scan_clk` 0.188 ns (run `clock_skew_trace`) | `core_clk` 0.241, `smp_clk` 0.069, `res_clk` 0.056, `spi_sclk` 0.105, `scan_clk` 0.241 ns | met |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.374 ns (shift +0.964 ns) | +0.358 ns (shift +0.957 ns) | met |
| hold at slow and fast corners | 0 or better, 50 ps uncertainty | +0.099 ns functional, +0.099 ns shift | +0.099 ns functional, +0.099 ns shift | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | setup +2.149 ns, hold +1.234 ns | setup +2.145 ns, hold +1.236 ns | met |
| real-time drain, records in 40,000 core cycles | 96 or more | 96 | 96 | met |
| busy span, idle at a switch, dump-to-update latency | 1,680 / 24 / 16 cycles or less | 1,680 / 24 / 14 | 1,680 / 24 / 14 | met |
| standard cells | first estimate about 31,000 | 41,351 at synthesis | 41,866 at synthesis of the patched RTL, 52,792 placed | reported |
| utilization over the area left by SRAMs, halos and notch | 53% | 53.9% routed | 54.5% routed (floorplan check) | met |
| L-shaped core, northeast third empty, die | notch free; die at most 5,913,000 um2 | die 2,700 x 2,190 um | unchanged (frozen outline) | met |
| static IR drop per rail | 3% | 0.322% VDD, 0.266% VSS | 0.369% VDD, 0.275% VSS | met |
| DC electromigration at 125 C (estimate) | within limits | worst 34% grid | worst 46% (Metal1 at cell pins), 10% grid vias, 6% pads | met |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | met |
| the kit's extra DRC rules | none | 0 (run `drc_extra_11`) | 0 (run `drc_extra_12`, on the layout of `signoff_12`, which differs only in the new flip-flops' clock leaves) | met |
| scan: four chains within 5%, flushed | 5% | 1,651/1,650/1,650/1,650 | 1,651/1,704/1,650/1,650 (3.2%), all four flush | met |
| four-state reset, no control output unknown | none unknown | none | none, on the ECO'd netlist | met |
| equivalence | proved | routed netlist to the RTL | ECO'd netlist to the patched synthesis and RTL (sign-off), views' netlist to the ECO'd netlist | met |
| hand-off views read back | 14 checks | 14 passed | 14 passed | met |
| coverage | 90% lines and branches | 99.8% / 99.5% | 99.8% / 99.5% | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; the survivor is mutant 29 of 1.1's draw, proved equivalent (`make proof-visit-start`) | met |

## Release 1.1

Release 1.1 recovers power at the same function, package and pads. Each
register group that holds its value between loads is clocked through its
own gate in place of its load multiplexers (113 clock gates against 47), the
clock tree is designed (the domain muxes at the root beside the `core_clk`
pad, each gate at its sinks, a balance by the project's own skew measure
after the tree and again on the extracted routed wires), and the outline is
sized again for the gated RTL. The power at the workload fell from 44.98 mW
to 26.03 mW and the clock power from 12.57 mW to 6.98 mW, and every clock's
skew is 0.168 ns or less.

Release 1.1 is commit `fcc0d19`, and it is signed off: on a clean clone of
that commit, `make signoff` ended with SIGNOFF PASS (29 checks, the record
and goals checks included) and every own check, the clock skew check, the
view read-backs and the reports passed (run `release_make_11`), and on a
second clean clone `signoff run signoff/ddc_chip.toml --release` ended with
SIGNOFF PASS with nothing open (run `release_bar_11`). Both layouts were
byte-identical to that of `signoff_11`. The release notes (`doc/release.rst`)
give the verdict lines, the checks left out and every open item.

Every 1.1 figure below comes from the run `signoff_11` of commit `c8da1b4`
(`make signoff SIGNOFF_ARGS=--record`, SIGNOFF PASS with 29 checks passed,
and every own check, view and report passed), unless its row names another
run. The 1.0 figures come from the run `release_make` of commit `6d26c26`.
The run table is `runs/runs.csv`, and `runs/signoff.csv` holds the main
figures as `signoff_11` recorded them.

| target | specification or goal | 1.0 (`release_make`, `6d26c26`) | 1.1 (`signoff_11`, `c8da1b4`) | status |
|---|---|---|---|---|
| power at the workload, typical corner | 38.0 mW or less (goal of 1.1) | 44.98 mW | 26.03 mW | met |
| clock power at the workload | 9.0 mW or less (goal of 1.1) | 12.57 mW | 6.98 mW | met |
| skew of every clock, slow corner, both modes (`make clock-skew`) | 0.25 ns or less (goal of 1.1) | `core_clk` 0.254, `scan_clk` 0.325, others 0.155 to 0.228 ns (run `power_breakdown`) | `core_clk` 0.167, `scan_clk` 0.168, `smp_clk` 0.071, `res_clk` 0.056, `spi_sclk` 0.116 ns | met |
| sign-off command, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | met |
| core clock, setup at the slow corner with OCV | 7.2727 ns, 220 ps uncertainty | +0.763 ns (shift +0.882 ns) | +0.374 ns (shift +0.964 ns) | met |
| hold at slow and fast corners | 0 or better, 50 ps uncertainty | +0.096 ns functional, +0.072 ns shift | +0.099 ns functional, +0.099 ns shift | met |
| results outputs into 10 pF | valid within 12 ns, held 2 ns | setup +1.978 ns, hold +1.220 ns | setup +2.149 ns, hold +1.234 ns | met |
| real-time drain, records in 40,000 core cycles | 96 or more | 96 | 96 | met |
| busy span of a round, idle at a switch, dump-to-update latency | 1,680 / 24 / 16 cycles or less | 1,680 / 24 / 14 | 1,680 / 24 / 14 | met |
| standard cells | first estimate about 31,000 (specification, Size) | 42,453 at synthesis | 41,351 at synthesis (41,391 with the signal pads, as sign-off counts) | reported |
| utilization over the area left by SRAMs, halos and notch | 53% | 53.3% routed | 53.9% routed | met |
| L-shaped core with the northeast third empty, outline frozen with the RTL | notch free; die at most 5,940,000 um2 | core 1,968.96 x 1,462.86 um, die 2,700 x 2,200 um | core 1,968.96 x 1,455.30 um, notch 656.64 x 487.62 um, die 2,700 x 2,190 um, each equal to the frozen figures | met |
| signals on Metal1 to Metal5, grid on TopMetal1 and 2 | as stated | as stated | as stated (floorplan check, sign-off routing) | met |
| static IR drop per rail | 3% | 0.511% VDD, 0.502% VSS | 0.322% VDD, 0.266% VSS | met |
| DC electromigration at 125 C (limits scaled by an estimate, factor 0.50) | within limits | worst 36% grid, 52% cell pins | worst 34% grid, 9% vias, 6% pads, 36% cell pins | met |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | met |
| global route | no overflow | 5 tracks at first route, 8 after repair | 5 tracks at first route, 12 during repair, none left for detailed routing | open |
| scan: four chains within 5%, flushed | 5% | 1,649/1,648/1,648/1,648 | 1,651/1,650/1,650/1,650, all four flush in 1,650 cycles | met |
| four-state reset, no control output unknown | none unknown | none | none, on the RTL and the routed netlist | met |
| equivalence of the routed netlist to the RTL | proved | proved | proved (sign-off, views' netlist) | met |
| hand-off views read back | 14 checks | 14 passed | 14 passed | met |
| coverage | 90% lines and branches | 99.8% / 99.5% | 99.8% / 99.5% | met |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; survivor 29 open (tb/README.rst) | met |

## Release 1.0

Release 1.0 is commit `6d26c26`, and it is signed off: on a clean clone of
that commit, `make signoff` rebuilt the chip from the RTL to the filled GDS,
the sign-off command ended with SIGNOFF PASS (29 checks, the record check
included), and the project's own checks, the 14 read-back checks of the
hand-off views and the hand-off reports passed (run `release_make`); then
`signoff run signoff/ddc_chip.toml --release` ended with SIGNOFF PASS with
nothing open (run `release_bar`). The release notes (`doc/release.rst`)
give its contents, the verdict lines, the checks left out and every open
item. The hand-off views and reports are built by `make views` and
`make reports` and never committed; the integration notes
(`doc/integration.rst`) describe them, the pads, the board timing, the
power-up and reset sequence and test mode. A clean checkout of `6d26c26`
still rebuilds the release's routed layout byte-identical (run
`power_breakdown`).

## What is closed and what is open

Closed: the five-lane derivative's specification, floorplan, outline, bench,
layout and sign-off (`doc/plan.rst`, "Five-lane derivative";
`doc/ddc_chip_l5.rst` with its pad table and spare islands), the
specification (`doc/plan.rst`, with the clock tree derivation,
the skew measures, the size table and the delay range flag), the interface
with the active-low `irq` option (`doc/interface.rst`), the review tables
(`doc/design_review.rst`, with the reviews of each release), the integration notes with the pad list, the
board timing, reset, clocks, test mode with each chain's shift length, and
the hand-off views and reports (`doc/integration.rst`, with the spare
islands and the metal-only procedure from release 1.3), the reference model
and its generated cases, the frozen RTL of 1.1 with the patches of 1.2
(`eco/`), 1.3 (`eco/1.3/`) and 1.4 (`eco/1.4/`), the testbench with the
patched runs, constraints by mode, the flow from synthesis to the GDS of
1.1, the ECO stage of 1.2 on its routed layout, the spare stage of 1.3 on
that of 1.2 and the metal-only stage of 1.4 on that of 1.3. The release notes (`doc/release.rst`) give each release's contents,
runs, checks left out and open items.

Open from release 1.5 (design review, "Review of the five-lane derivative";
run record "Bench of the five-lane derivative"):

- The spares take 2.3% of the derivative's cells in gates and 3.1% with
  their ties, against the architecture's expectation of about 2%. The
  150 um bound to every type, in the spare map's Manhattan measure, sets
  the count; a cover at 2% reaches only about 180 um.
- The outline goal (`die_area_um2` at 6,750,000) stands in the derivative's
  own configuration until it joins the locked limits.
- Survivor 29 of the derivative's draw is proved equivalent with the
  four-lane miter's lane count, which sets only the stagger, 0 for lane 0;
  the proof's bad input fails in a directed trace only.
- The bench's clear of an `IRQ_STATUS` bit in the cycle of its event covers
  bits 0, 3 and 4 in the register file bench and bit 3 at chip level; bits
  1 and 2 cannot meet a clear. The fast pair that catches mutant 96 runs at
  four and five lanes only, `disabled_load` has no five-lane case, and
  `first_round` and `lanes5` run in `make l5-test` but not in the sign-off
  list, whose eleven runs take 34 to 36 s of the 40 s allowed.

Open from release 1.4 (design review, "Review of release 1.4"):

- The frozen check counts revision bit 0's tie-high as an added cell (1
  against the goal of 0), because it has no connection in release 1.3 and
  the check counts a cell only while one of its pins is connected. Every
  revision bit that moves to its own pair's other tie will read so. The
  row stands in `tb/pending`, and `make metal-wires` shows every component
  unchanged. Taking the high level from a tie that the check counts
  already (bit 1's, 8 um away) would meet the goal at the cost of bit 0's
  pair, and was not done.
- With five spares of island `spare_i001` in use, the register file's
  cells lie up to 195.4 um from a free AND, 191.8 um from a free OR or
  multiplexer and 184.5 um from a free XOR (156 to 164 um before); the
  flip-flop stays at 230.9 um.
- The change of revision bit 0 took Via1, Metal2, Via2 and Metal3, as
  expected from the Metal3 hop at its pair (release 1.3, open item below).
- The bench checks the cycle from a write of bit 7 to the pin exactly only
  in the register file bench (`regs_irq`), which the sign-off command does
  not run; at chip level the runs compare the ten writes with each other
  (5 to 6 cycles). A clear of `IRQ_STATUS` bits 0 to 3 in the cycle of
  their event is not generated, since the interface names no winner for
  them.

Open from release 1.3 (design review, "Review of release 1.3"):

- The distance to each spare type of an island exceeds 150 um: the gates
  spread over the free pieces of row around the island's centre (168.3 um,
  495 cells beyond), and release 1.2's placement leaves no 16.8 um gap
  for a spare flip-flop within 150 um of about 1,250 cells, most in lane
  2's logic (230.9 um, 1,704 cells beyond). The bound holds to every
  island's centre (149.5 um). Meeting it for each type took 136 islands
  (1,496 spares) in a trial and still missed.
- Seven of the eight revision nets take a Metal3 hop next to their tie
  pair, so a change of a revision bit touches Metal1 to Metal3. The router
  cannot bound single nets to Metal1 and Metal2 (run record "Spare cells
  and revision bits as an ECO on release 1.2").
- The spares number 1,056, above the 800 to 1,000 asked for; one cell of
  each of eleven types in each of the 96 islands that the reach needs.
- The tree skew rose from 0.241 to 0.248 ns (goal 0.25 ns): every
  `core_clk` sink arrives 3 to 40 ps later, since the incremental route
  moved wires of 42 clock nets beside the new ones. The release asked for
  0.241 ns or better; no fix was tried. Release 1.4 keeps 0.248 ns.
- The change list rebuilds the read multiplexer's bits 7:0 of every
  register (196 gates in, 227 out), not only the `ID` term, because no net
  of the layout selects `ID` alone; the gates behind it take tap buffers so
  that no other cell of release 1.2 changes its connections.
- The dry run used a spare buffer only; release 1.4 then joined a spare
  flip-flop to a clock leaf, the core reset and a chain.

Open from release 1.2:

- The ECO's setup slack is +0.358 ns against +0.374 ns in 1.1, from the
  capture's block number through the register file's commit check into the
  SPI port's read gate; the read data path, which the ECO rebuilt, is not
  the worst.
- The tree's skew is 0.241 ns of the 0.25 ns goal: the new flag
  registers hang on existing leaves, whose delay grows with them. Measured
  from the clock pin instead of the pad's core pin, the skew is about
  0.81 ns, because the kit's input pad is 0.625 ns slower to fall than to
  rise; the sign-off command's `clock_skew_ns` (0.773 ns) measures that
  way (plan, "Clock tree derivation").
- The equivalence tool does not decide the ECO'd netlist against the
  patched RTL within 1,500 s (70 compare points of the read data); the
  sign-off command's equivalence checks prove it, and the views' netlist is
  proved equal to the ECO'd netlist (`tools/README.rst`).
- The ECO's change list proves its cones with Yosys and ABC; the
  equivalence tool was not tried for that step.
- Global route of the ECO leaves 18 gcell edges over the adjusted capacity
  by 19 tracks, all with free tracks; detailed routing is clean.
- The proof of mutant 29 assumes that equal cosine and sine values rotate
  the shared sample alike (its cone is checked), and its bad input is shown
  failing by a directed simulation of the miter only; the bounded check had
  not ended after 82 minutes.
- `range_limits` runs at 4 lanes only, and the exact cycles of the flag are
  checked in the register file bench and a lane assertion, since the pins
  do not show a visit's first sample.
- From 1.1: lane 2's two SRAM clock pins arrive up to 0.019 ns past their
  bound with their read paths met; the electromigration limits at 125 C are
  an estimate; the timing models are functional-mode only; lane 2's band is
  rounded down to whole rows (design review, T2); the window reader's word
  queue stays ungated.

Noted and not acted on: the ECO's new flip-flops stay on the free clock
with load multiplexers (about 26 could be gated); the kit's recommended pad
rules Pad.kR and Pad.d1R mark the pad ring outside sign-off (run record
"Extra DRC rules on the 1.1 layout").

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence), OpenROAD, KLayout, Verilator, Python 3 and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` signs the chip off. The IHP SG13G2 kit is read from
`$PDK_ROOT`, and the OpenROAD flow's IHP platform from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | model self-tests, the bench runs and the runs at LANES = 3 and 5 (release 1.1's bench) |
| `make eco-sources`, `make eco-test` | the patched RTL and bench of release 1.2 in `build/eco/src`, and its bench at 4, 3 and 5 lanes |
| `make eco-layout`, `make eco-gds` | the ECO of release 1.2 on release 1.1's routed layout, and its GDS |
| `make place` | synthesis, outline, floorplan, power grid and placement with scan |
| `make eco` | clock tree, global route, detailed route and the timing ECOs of both modes |
| `make gds` | GDS with seal ring and fill |
| `make equiv` | proves a layout netlist equal to the RTL (`EQUIV_NETLIST`, default the placed one) |
| `make check-floorplan`, `make check-final` | floorplan and scan targets on the placed and the routed design |
| `make scan-flush`, `make reset-x` | scan flush and four-state reset simulation of the routed netlist |
| `make em` | DC electromigration of the supply grid at 125 C from the sign-off run's IR results |
| `make views` | hand-off views from the signed-off layout into `build/views`, each read back (integration notes, "Hand-off views") |
| `make reports` | flat timing of each mode and corner, IR drop with maps and electromigration, into `build/reports` |
| `make check-pads`, `make pad-list` | checks the pad list against the routed layout and the integration notes, or writes it (`doc/pad_list.csv`) |
| `make picture`, `make floorplan-picture` | the layout pictures `doc/layout.png` and `doc/floorplan.png` |
| `make correlate` | the flow's timer on a routed database against a sign-off run |
| `make clock-report`, `make clock-report-signoff` | the clock tree by clock and branch: levels, buffers, insertion delay, skew and power |
| `make clock-skew` | the clock report of the signed-off layout, failing where a clock tree's skew at the slow corner, every sink at its active edge from the pad's core pin, exceeds 0.25 ns |
| `make power-breakdown` | power by unit and register group from a sign-off run's per-instance power and activity |
| `make proof-spine-block` | the proof that mutant 22 of 1.0's draw is equivalent (about 25 minutes on one thread) |
| `make early` | early sign-off of the constraints on the placed design |
| `make signoff` | the five-lane derivative from RTL to filled GDS from a clean checkout, the sign-off command on it, then the checks above, the spare map, the pad list check, the revision trial and the pictures (`BLOCK=ddc_chip_l5` inside) |
| `make signoff-14` | release 1.1's layout, the ECO of 1.2, the spare stage of 1.3, the metal-only stage of 1.4 and the GDS of 1.3 and 1.4 from a clean checkout, the sign-off command on the 1.4 chip, then the checks above, the spare map and the comparisons with 1.3 |
| `make l5-sources`, `make l5-test` | the RTL and bench of the derivative in `build/l5/src` (release 1.4's with `eco/1.5/`), and its bench at 4, 3 and 5 lanes |
| `make BLOCK=ddc_chip_l5 place` (`eco`, `gds`, any stage) | the derivative's stages, on the same scripts with its settings in `flow/ddc_chip_l5/` |
| `make BLOCK=ddc_chip_l5 outline-fit-test` | the outline step on the four-lane arrangement at five lanes, whose fit check must fail |
| `make BLOCK=ddc_chip_l5 revision-trial`, `revision-trial-test` | a change of every revision bit on a copy of the derivative's routed layout, each bit's net held to Metal1, Via1 and Metal2, and the same with Metal2 taken out, which must fail |
| `make BLOCK=ddc_chip_l5 bus-timing` | slow-corner timing of every dump, update and window bus stage of each lane on a sign-off run's extraction |
| `make proof-visit-start-l5` | the proof of mutant 29 on the five-lane sources |
| `make signoff-11` | the same for release 1.1 alone |
| `make clock-tree-picture` | every clock net by domain, `doc/clock_tree_full.png` |
| `make proof-visit-start` | the proof that mutant 29 of 1.1's draw is equivalent |
| `make spares-sources`, `make spares-test` | the RTL and bench of release 1.3 in `build/spares/src`, and its bench at 4, 3 and 5 lanes |
| `make spares-layout`, `make spares-gds` | the spare cells and revision cells of release 1.3 on release 1.2's routed layout, and its GDS |
| `make spare-map`, `make spare-picture` | the spare map check of the 1.3 layout with the islands table of the integration notes, and `doc/spares.png` |
| `make spare-test`, `make spare-test-layout` | the spare map's bad inputs on a small layout written at test time, or on the 1.3 layout |
| `make spares-dry-run` | a metal-only change on a copy of the 1.3 layout, judged by the frozen check and a comparison of the kept GDS layers |
| `make spares-except` | writes the frozen exceptions of release 1.3 from its change list |
| `make signoff-13`, `make signoff-12` | the sign-off of release 1.3 or 1.2 alone |
| `make metal-sources`, `make metal-test` | the RTL and bench of release 1.4 in `build/metal/src`, and its bench at 4, 3 and 5 lanes |
| `make metal-layout`, `make metal-gds` | the metal-only revision of release 1.4 on release 1.3's routed layout, and its GDS |
| `make metal-wires`, `make metal-wires-test` | every component and net of the 1.4 DEF against release 1.3's, and that comparison's bad inputs |
| `make metal-gds-compare`, `make metal-spare-map` | the 1.4 GDS against 1.3's with the table of changed masks, and the spare map with the spares in use |

`make test` is the test command. Continuous integration runs `.ci/run` on
every landing. It runs `make test`, the patched bench of release 1.4 at four
lanes, and the sign-off command's lock, design, bench, coverage and mutants
checks on the sources of release 1.4's configuration
(`signoff/ddc_chip_metal.toml`, named once at the top of `.ci/run`) and on
those of the derivative (`signoff/ddc_chip_l5.toml`). For the derivative it
runs the outline's fit check on its bad input, the flow through placement,
the early sign-off on the placed design, the equivalence of the placed
netlist and the floorplan and scan check. It also runs the flow to release 1.1's routed design with the early sign-off,
equivalence of the routed netlist, the floorplan checks, the pad list check,
the scan flush and the four-state reset check, then the ECO of release 1.2,
the spare stage of release 1.3 and the metal-only stage of release 1.4, each
with the sign-off command's equivalence check (and, for 1.2 and 1.3, its
frozen check) and the project's floorplan, scan flush and reset checks on
it. For 1.4 it also compares every component and net with release 1.3's
DEF, with that comparison's bad inputs, and runs the spare map with the
spares in use; the spare maps of 1.3 and 1.4 must reproduce the committed
islands table, and the spare map's bad inputs run too. The testbenches and
the function checks run beside the flow, the function checks at four
sign-off jobs. CI compiles the testbenches at -O0 (`make test
OPT_FAST=-O0`), because at the default -Os one generated file of each bench
takes 10 to 17 minutes to compile. The sign-off command builds its own
benches at -O1, in about a minute each. A clean run of the release 1.4
commit took 486 s at eight threads with HOME unset (run `ci_14`, commit
`0ed8d28`): the flow with the three later stages and their checks ended at
330 s, and the function checks (mutants 485 s) at 486 s. An earlier run
beside a sign-off run took 558 s (run `ci_14a`, commit `6fc8e83`). CI leaves out the rest of the sign-off
(gate-level simulation, timing, power, the layout checks, DRC and LVS), the
GDS files and so the frozen check of 1.4, whose base layer and top metal
items read them, the GDS comparison, the clock skew check, the hand-off
views and the reports, which `make signoff` runs on every release. The
clean-clone run of release 1.3 took 78 minutes (run `release_make_13`,
commit `1aaee7a`) at eight flow threads and four sign-off jobs on this
15-core machine, beside a second sign-off run. CI also leaves out the
patched benches at 3 and 5 lanes, which `make eco-test`, `make spares-test`
and `make metal-test` run, so run them when you change `eco/`.
