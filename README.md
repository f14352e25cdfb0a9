# Shkhara-SFB

Shkhara-SFB is a cross-die stash forwarding bridge. I/O agents push 64-byte stash writes at the west edge
(`fab_req`), and the bridge carries them to a core cluster on the far die through the die-to-die adapter at the
east edge (`d2d_tx`, `d2d_rx`), three lines to a 256-byte flit. It holds each line in a tracker entry and a line
buffer row until the far die acknowledges it, reissues retried lines oldest first, and writes a declined line back
to the fabric (`fab_wr`) ahead of any later write to that line. Writes to one line are delivered in the order they
were accepted. The block is built in ASAP7 at 1.0 GHz as one flat level with ten SRAM macros, and a final RTL drop
adds a latency-critical class in the same outline and pins.

![Base revision after detailed routing in the 281.88 x 187.92 um outline (fourteenth run), cells coloured by unit (red ingress, green scheduler, blue packer, orange decline merger, purple register port, grey buffers and other cells)](runs/closure_base_fourteenth.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. `doc/design_review.rst` keeps the review findings and the tests that cover them.

## Status

Neither revision is signed off. The RTL carries three mends at the pins, each with a testbench phase that fails
without it (`runs/port_mends.rst`): the decline merger reads headers ahead of the beats and presents beat 1 in the
cycle after beat 0 (commit 6161b52), the scheduler hands declined lines to the merger in turn and the header read lane
alternates its ports (commit 7f70bae), and the register port's read-data register has no reset (commit 8dcfd86). The final revision's patches are
rebased on the mended units and its twelve runs pass. The pins and the 281.88 x 187.92 um outline are unchanged.

The base's present routed database is the fourteenth run's (`runs/closure_base.rst`): synthesized with `-nordff`,
laid out at commit 619433a, routed with no violation, and repaired after the router by threshold-voltage swaps for
setup, hold and slew that change no wire (commit cbca1ef). Its sign-off run is **SIGNOFF OPEN**, with 25 checks
passed: the `rtl` check, equiv, gatesim, routing, DRC, LVS, IR drop, power, placement, grid, crossings and the clk
port-register skew pass, and hold is met at every corner. Setup misses by 32.7 ps at SS on 7 endpoints, data slew
exceeds 320 ps on 394 pins at SS and 942 at FF (worst 408.3 ps, on scan enables), and clock slew reaches 79.9 ps on
17 pins at TT against 60 ps; each is a listed row in `signoff/pending`, as is the skew of the own clock check. The
physical rows of the base table give this database's figures unless they name another run.

The final revision's sources, synthesized with `-nordff`, were laid out again from placement with the clock gates
held in place for the tree builder (`runs/final_revision.rst`, commit f3fb132), which took the fullest 20 um square at
global routing from 84.3% to 80.2% of cell cover: global routing ended at -143.5 ps with hold at -10.9 ps and no
overflow (flow figures). Its detailed routing converged with no violation after round 21 (2 h 14 min at 10 threads,
1,612,545 um), where the old synthesis had stopped at 4,029 violations after round 9. The router's database, repaired
by swaps as the base's was, is signed off with **SIGNOFF OPEN**, with 26 checks passed, among them
the `rtl` check with a full proof, equiv, gatesim, routing, DRC, LVS, IR drop, power and the `[frozen]` comparison of
ports, pins, pin order and outline with the base. Setup misses by 125.2 ps at SS on 16 endpoints
(`fab_wr_ready` to the enable of a copy of the decline merger's clock gate), hold by 4.0 ps at FF on 2 scan inputs,
data slew exceeds 320 ps on 649 pins at SS and 1,100 at FF, clock slew reaches 133.9 ps on 36 pins at TT, the clk port registers
  spread 66.8 ps from their mean at SS against 50 ps, and the own clock check misses skew (131.4 ps at SS)
and insertion (up to 554.2 ps at SS against 500 ps); each is a listed row.

### Base revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput (workload run) | 3.0 lines per flit | 3.0, also with START 0 to 400 ns later and seeds 1 to 8 | bench, commit 5bbc7ab |
| Idle latency, first data beat to header beat | at most 7 cycles | 6 | bench, commit 5bbc7ab |
| Testbench runs | 12 of 12 pass | 12 of 12 | sign-off bench check, commit 4f6a22d |
| Decline-all traffic | 3.0 lines per flit in review finding 4 | 3.000 at each of six moments of START, 0 to 24 cycles after QUIET_DONE (seed 5; seeds 1 to 4, 13 and 21 also 3.000) | bench figure `bench_decline_lines_per_flit`, `runs/port_mends.rst`, commit 6161b52 |
| Beat 1 of a declined line on `fab_wr` | the cycle after beat 0 | in the cycle after beat 0 in every run; the testbench fails a late beat 1 | bench figure `bench_max_wr_beat_gaps` 0, commit 6161b52 |
| Three lines in ten declined, and a round trip of 135 to 335 or 40 to 470 cycles | 3.0 lines per flit | 3.000 in each | random run, `runs/port_mends.rst`, commit 7f70bae |
| Fabric writes ahead of a declined line, every line declined | at most `TRACKER_ENTRIES` + 7 | 164; the longest wait was 614 cycles, over the 600 cycles (three a line) that a full tracker would allow | random run, seed 10, `runs/port_mends.rst`, commits 6161b52 and 7f70bae |
| Register read cut by `reg_rst_n` | the register's value | the value in all 13 moments of the reset and 6 counter reads in traffic | reset_reg run, `runs/port_mends.rst`, commit 8dcfd86 |
| Line and branch coverage | 90% each | 99.01% of lines, 98.47% of branches | sign-off coverage check, commit 4f6a22d |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 6, 19 and 104 proved equal to the mended RTL at the unit level (274 s, 645 s and 223 s), and the same proof finds both of its visible mutants (cycles 3 and 5); mutant 11 (one bit of the packer's oldest-slot encode for its second read port) is caught by the credits run's fetch bursts | sign-off mutant check in the clean-clone CI run of commit 4f6a22d; `make mutant-proofs` and `mutant-proofs-fault`, commit 1d88cfd |
| Cells | about 48,000 | 112,024 at flat synthesis of the mended RTL with `-nordff` (111,424 without it), 127,232 cells in the fourteenth run's final database (the own Vt check's count) | `runs/closure_base.rst`, commit 619433a; own Vt check |
| `TRACKER_ENTRIES` | 192 to 256 | 192 | `runs/trial_synthesis.rst` |
| Round trip covered at 3.0 lines per flit | 640 cycles at 256 entries | 470 cycles at 192 entries in the workload run, 3.0 measured up to 496 | bench, commit 8d4e1e2 |
| Outline | 1.5 : 1, 51,000 to 53,500 um2 | 281.88 x 187.92 um (52,971 um2) | `flow/config.mk` and `doc/spec.rst` (Outline), commit 970568f |
| Utilization (routed cells over core less RAMs) | 49% within 2 points | 50.9% (21,474 um2 of cells in 42,230 um2), fourteenth run (thirteenth run: 50.5%) | floorplan check on the final database, `runs/closure_base.rst`, commit 619433a |
| Setup WNS after the clock tree, SS | 0 | -104.7 ps (TNS -0.61 ns) after the stage's repair, with 3,470 hold buffers, fourteenth run (flow figure; fifth run: 0) | `runs/closure_base.rst`, commit 619433a |
| Setup and hold with global-route parasitics | 0 | fourteenth run: setup -98.0 ps before repair, -63.3 ps (TNS -0.44 ns) and hold -3.2 ps after the stage's repairs, with 2,356 hold buffers (flow figures); fifth run: -8.4 ps at SS in the functional mode in the stage report | stage log, `runs/closure_base.rst`, commit 619433a |
| Global routing overflow | none, every clock rule kept | none in either full route, fourteenth run (1,801,115 um in the full route of the repaired design); the overflow check before detailed routing passed | stage log and `scripts/check_overflow.sh`, `runs/closure_base.rst`, commit 619433a |
| Setup WNS with extracted parasitics, func | 0 at SS, TT and FF | -32.7 ps at SS (7 of 57,065 endpoints, 0.172 ns in all, worst `fab_wr_ready` to `u_decline.queue_count[1]`), +84.7 ps at TT and +144.0 ps at FF, fourteenth run after its swap repair (before it: -35.0 ps at SS on 29 endpoints) | sign-off slack check, `runs/closure_base.rst`, commits 619433a and cbca1ef |
| Hold WNS with extracted parasitics | 0 in both modes | met at every corner in both modes: +4.7 ps at SS, +4.8 ps at TT and +0.07 ps at FF, fourteenth run after its swap repair (before it: -7.4 ps at FF on 17 endpoints) | sign-off slack check, `runs/closure_base.rst`, commits 619433a and cbca1ef |
| SLVT share | at most 28% | 8.22% (10,454 of 127,232 cells), fourteenth run after its swap repair (8.15% before it) | own Vt check, `runs/closure_base.rst`, commit cbca1ef |
| `clk` insertion delay at SS | at most 500 ps | 378.1 to 490.8 ps on the routed design, fourteenth run after its swap repair | own clock check, `runs/closure_base.rst`, commit cbca1ef |
| `clk` skew | at most 60 ps, port registers 50 ps | 112.8 ps at SS and 72.0 ps at FF over registers and RAMs (own check); the port registers lie within 39.8 ps of their mean at SS, 29.0 ps at TT and 28.7 ps at FF (sign-off), fourteenth run after its swap repair | own clock check and sign-off clocks check, `runs/closure_base.rst`, commit cbca1ef |
| Detailed routing violations | none | fourteenth run: none after round 12 in the router, 1,547,174 um; the sign-off's routing check passes 6 of 6 items on the swap-repaired database | router log and sign-off routing check, `runs/closure_base.rst`, commits 619433a and cbca1ef |
| Power on the workload, SS | reported | 95.51 mW (an estimate, abstract RAM models), fourteenth run after its swap repair | sign-off power check, `runs/closure_base.rst`, commit cbca1ef |
| Static IR drop | 3% per rail | VDD 1.95% (12.3 mV), VSS 1.95%, fourteenth run after its swap repair | sign-off IR check, `runs/closure_base.rst`, commit cbca1ef |
| DRC, LVS | clean | DRC 3 of 3 items (the deck ran on 111 of the die's 551 windows; 53,587 markers in 17 rules that the check does not judge) and LVS 7 of 7 items pass (the kit has no LVS deck: wiring traced to the cells' pins), fourteenth run after its swap repair | sign-off DRC and LVS checks, `runs/closure_base.rst`, commit cbca1ef |
| Slew and capacitance | the cells' limits | 394 pins over 320 ps at SS, 513 at TT and 942 at FF, worst 408.3 ps at FF on the scan enables of the ingress's overflow table registers; capacitance within the limits; clock slew 79.9 ps at TT on 17 clock pins against 60 ps, fourteenth run after its swap repair (before it: 671 pins at SS) | sign-off electrical and clocks checks, `runs/closure_base.rst`, commit cbca1ef |
| Final netlist against the RTL | proved equal | the `rtl` check passes 7 of 7 items on the final netlist of the fourteenth run after its swap repair (8 of 84,974 compare points rest on 20,000 random cycles, as its note says); equiv 6 of 6 and gatesim 24 of 24 pass | sign-off rtl, equiv and gatesim checks, `runs/closure_base.rst`, commit cbca1ef |

### Final revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| Testbench runs | 12 of 12 pass | 12 of 12 with the mends at the pins, also with the restructured issue loop | bench, commit 3353392; sign-off bench check of `signoff/shkhara_sfb_final.toml`, commits bdc4fea and 8a11f63 |
| Throughput, both classes mixed | 3.0 lines per flit | 3.0 with one line in four critical | bench, commit bdc4fea |
| Idle latency, each class | at most 7 cycles | 6 for the base class, 6 for the critical class | bench, commit bdc4fea |
| Line and branch coverage | 90% each | passed (3 of 3 items) | sign-off coverage check, commit bdc4fea |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 on the sources rebased on the mended units (493 s at 4 jobs); survivors 6, 17 and 105 proved equal to the RTL on the patched units (175 s, 403 s and 113 s), and the proof finds the visible ingress mutant (cycle 5) | sign-off mutant check of the final revision and `make mutant-proofs-final` and `mutant-proofs-final-fault`, commits ddcd1ac and 1dbe623 |
| Cell growth over the base | about 8% | +8.6% at flat synthesis with `-nordff` (121,652 cells against 112,024); +7.3% before the mends (119,028 cells, 1,080 more flops) | `runs/final_revision.rst`, commits 619433a and a4de3e2 |
| Issue loop at placement, SS | met with no added stage | +4.8 ps in the 281.88 um outline (base +81.9 ps); +36.8 ps in the earlier outline after the loop was restructured (was -101.8 ps) | stage report, `runs/final_revision.rst` and `runs/final_issue_loop.rst`, commits 970568f and 845b3a1 |
| `clk` insertion and skew | at most 500 ps and 60 ps, port registers 50 ps | on the routed design after its swap repair: 422.7 to 554.2 ps and 131.4 ps at SS, 86.6 ps at FF (own check); port registers 66.8 ps from their mean at SS, 30 of 1,262 over (sign-off) | own clock check and sign-off clocks check, `runs/final_revision.rst`, commit f3fb132 |
| Global routing | no overflow, every clock rule kept | clock gates held for the tree builder: no overflow (1,886,558 um in the full route of the repaired design), overflow check passed; -143.5 ps (TNS -1.11 ns) with hold -10.9 ps after the stage's repairs (flow figures); fullest 20 um square 80.2% of cell cover | stage log, `runs/final_revision.rst`, commit f3fb132 |
| Detailed routing | no violation | none after round 21 (2 h 14 min at 10 threads, 1,612,545 um, process peak 48.6 GB); the sign-off's routing check passes 6 of 6 items | router log and sign-off routing check, `runs/final_revision.rst`, commit f3fb132 |
| Setup and hold with extracted parasitics | 0 | setup -125.2 ps at SS (16 of 59,673 endpoints, 0.716 ns in all, worst `fab_wr_ready` to a copy of the decline merger's gate enable), +25.1 ps at TT, +108.4 ps at FF; hold -4.0 ps at FF on 2 scan inputs, met at SS and TT, after the swap repair | sign-off slack check, `runs/final_revision.rst`, commit cbca1ef |
| Slew | the cells' limits | 649 pins over 320 ps at SS, 705 at TT and 1,100 at FF, worst 523.3 ps at FF on the scan enables of the ingress's overflow table registers; clock slew 133.9 ps at TT on 36 clock pins against 60 ps | sign-off electrical and clocks checks, `runs/final_revision.rst` |
| Utilization and SLVT share | 53% within 2 points; at most 28% | 54.2% (22,910 um2 of cells in 42,230 um2); SLVT 9.17% of 137,475 cells | own floorplan and Vt checks, `runs/final_revision.rst` |
| Power, IR drop, DRC, LVS | reported; 3% per rail; clean | 97.71 mW on the workload at SS (an estimate, abstract RAM models); VDD 2.45%, VSS 2.10%; DRC 3 of 3 (111 of 551 windows; 55,823 markers in 16 rules that the check does not judge) and LVS 7 of 7 pass | sign-off power, IR, DRC and LVS checks, `runs/final_revision.rst` |
| Final netlist against the RTL | proved equal | the `rtl` check passes 6 of 6 items with a full proof on the routed design after its swap repair; equiv 6 of 6 and gatesim 24 of 24 pass | sign-off rtl, equiv and gatesim checks, `runs/final_revision.rst`, commits f3fb132 and cbca1ef |
| Pins and outline | same as the base | the `[frozen]` check passes 4 of 4 items (ports, pins, pin order, outline) against the base's present database | sign-off frozen check, `signoff/shkhara_sfb_final.toml` |

The cell count is well over the estimate of 48,000 at either end of the accepted range of `TRACKER_ENTRIES`.
`runs/trial_synthesis.rst` gives the count by unit and the cause: the flip-flop count of the tracker, the overflow
table and the fresh-line store, and three cells for each stored bit in this kit. Neither function nor storage was cut
to reach the estimate, and 192 entries is the end of the range nearest to it. At 192 entries the tracker covers a
round trip of 470 cycles at full rate, not 640.

The block is one flat level, so the sign-off timing is the flat timing.

## Open items

- Neither revision is signed off. The base's present database, the fourteenth run after its swap repair, misses
  setup at SS by 32.7 ps on 7 endpoints, data slew on 394 pins at SS, 513 at TT and 942 at FF, and clock slew at
  79.9 ps on 17 pins at TT (listed rows); a routed repair with new cells has not run on it. The final revision's
  routed database misses setup at SS by 125.2 ps on 16 endpoints, hold at FF by 4.0 ps on 2, data slew on 649 pins at
  SS and , clock slew reaches 133.9 ps on 36 pins at TT and the clk port registers spread 66.8 ps at SS, and its own clock check's skew and insertion targets (listed rows). Release 1.0 is not
  declared.
- The final revision routes clean in the base outline only with the clock gates held where placement put them
  (`runs/final_revision.rst`). That costs setup: -143.5 ps after global routing against -97.5 ps with the gates where
  the tree builder moved them (flow figures), and 3,480 hold buffers at the clock stage against 2,698. Its cells
  still cover 80.2% of one 20 um square of the scheduler at global routing (the base at most 77.4%).
- The worst setup path of the base's present database runs from `fab_wr_ready` to the decline merger's
  `queue_count[1]` (-32.7 ps at SS): the port's input delay counts from the port registers' clock at 433.6 ps, the
  capture register is clocked at 375.4 ps, and of the 420 ps from the pin to the register 132 ps are seven buffers in
  series that the timing repairs before routing strung on the path. Removing that chain needs new wires, so the swap
  repair cannot; a merger whose output stage takes `fab_wr_ready` into a register before it steers any wide load is
  the RTL change left for the port.
- With every line declined, the longest wait from a decline on `d2d_rx` to its fabric write is 614 cycles (random
  run, seed 10), over the 600 cycles that three cycles a line would give for a full tracker. The testbench checks the
  count of writes ahead of a declined line, which holds, and prints the wait without checking it.
- The routed repair with new cells (`SFB_ECO=repair`, flow/eco.tcl) did not converge on the eighth run: its routing of
  11,790 nets with the other nets' wires held counted 70,559 violations after round 0 (`runs/closure_base.rst`), and
  the probes on the kit's gcd design found no working method. It stays in the tree, off by default; it last ran at
  commit abf106e. The swap repair (`SFB_ECO=swap`, the default) keeps every wire but mends only what a flavour change
  can: 78 setup, 24 hold and 101 slew swaps on the fourteenth run, after which 39 scan enable nets, all with SLVT
  drivers, stay over the slew limit at FF.
- The clock tree misses its skew target: clk spreads 112.8 ps at SS and 72.0 ps at FF over its registers and RAMs
  on the base's present database, against 60 ps. It meets its insertion target (378.1 to 490.8 ps at SS), and the
  port registers their 50 ps.
- Detailed routing of the base converges (16 rounds; 1 h 55 min at 10 threads in the ninth run, 2 h 5 min in the
  thirteenth; 13 rounds and 1 h 31 min in the fourteenth), and so does the final revision's (22 rounds, 2 h 14 min), but
  the router peaks at 47.8 GB in the base and 48.6 GB in the final revision, so it needs swap on a 48 GB machine, and
  its memory grows with the share of the first round routed; the cause is not known. The two revisions' routers
  cannot run side by side on this machine.
- The scan order by nearest neighbour costs about 2,600 hold buffers at the clock stage (tenth and thirteenth runs).
- The mutant check of the mended RTL passes with 28 of 30 and 19 of 20 in both revisions. Mutant 11, one bit of the
  packer's oldest-slot encode for its second read port, was caught before only by chance of traffic
  (`runs/port_mends.rst`); the credits run's closing bursts of fetches now catch it. The survivors 6, 19 and 104 are
  proved equal to the mended RTL, and the final revision's 6, 17 and 105 on its rebased patched units. Mutant
  proofs are unit-level, from an all-zero start and in the functional mode (`tb/README.md`).
- The final revision's issue loop meets at placement with +4.8 ps in the new outline.

## Building and testing

You need the tools that this machine carries: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and `jq`. `make model` also needs
`rumur` (`apt-get install rumur`). `build/` may be a link to a folder outside the checkout. Detailed routing of
the base revision peaks at 47.8 GB at 10 and at 12 threads on the 49% outline (`runs/closure_base.rst`), so
on a 48 GB machine add swap before `make route` or `make signoff` until that is brought down, for example:

    fallocate -l 64G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and mutants
(`signoff run signoff/shkhara_sfb.toml --only lock,design,bench,coverage,mutants`), the same on the final revision's
patched sources without mutants (`make final-sources`, then `signoff/shkhara_sfb_final.toml`), the flow through global
placement, the early sign-off run on the placed database, the floorplan and scan-target check, that check on a
bad floorplan, which must fail, and the global-route overflow check on a clear route and on two congested ones, on
which it must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | the flow, stage by stage, in `build/shkhara_sfb` |
| `make signoff` | both revisions to GDS from a clean checkout, each with the repair stage, the full sign-off run and the own checks, and where each result is |
| `make signoff-base`, `signoff-final` | the same for one revision |
| `make eco` | the stage after detailed routing. By default (`SFB_ECO=swap`) it repairs setup, then hold, then slew by threshold-voltage swaps of the same footprint alone, fails if any cell moved or was added, and applies the swaps to the router's database as the router wrote it, so no wire changes. With `SFB_ECO=skip` on the command line of `make eco`, `fill`, `final` or `gds` the router's database goes on to fill, GDS and sign-off unrepaired. With `SFB_ECO=repair` it runs the repair with new cells: extraction, slew, capacitance, setup and hold repair, and the changed nets routed again with the other nets' wires held, which has not converged on this design |
| `make final-sources`, `final-<stage>` | the final revision's sources from the frozen ones and the patches in `eco/`, and any flow stage on them in `build/final/shkhara_sfb` |
| `make grt-trial`, `route-trial`, `route-window` | global routing of the clock-stage database with other derates or clock rule lengths, detailed routing of such a trial, and detailed routing of one window of the design with the cells outside it dropped |
| `make mutant-proofs`, `mutant-proofs-fault` | the unit-level equivalence proofs of the three surviving mutants, and the same method on two mutants that change an output, which it must find |
| `make mutant-proofs-final`, `mutant-proofs-final-fault` | the same proofs for the final revision's three survivors on its patched units in `build/final/src`, and the method on a patched-ingress mutant that changes an output, which it must find |
| `make signoff-run` | the full sign-off run alone, on the flow results that exist (`SIGNOFF_RESULTS=` names another folder) |
| `make own-checks` | the own checks below on the routed database |
| `make check-floorplan` | outline, utilization (`SFB_UTILIZATION`: 49% for the base, 53% for the final revision under `make signoff-final`), macros, keep-outs, pin edges and order, layers and scan chains |
| `make check-vt`, `check-vt-fault` | SLVT share at most 28%, and the same check on a database with half the logic swapped to SLVT |
| `make check-clock`, `check-clock-fault` | clock insertion and skew at SS and FF, with the arrivals at the port registers, and the same check with a port register clocked late |
| `make scan-shift`, `scan-shift-fault` | scan shift simulation through every chain of the routed netlist, and the same with a broken chain |
| `make xcheck`, `xcheck-fault` | four-state reset check in Icarus of the revision's design description (`XCHECK_DESIGN`) with its ID (`XCHECK_ID`), and the same with an output left unknown; `make signoff-final` passes the final revision's |
| `make ci-overflow-check` | the check that stops detailed routing after a global route with overflow, on the cases in `tests/cases/overflow` |
| `make views`, `views-grt-test` | the hand-off views of both revisions in `build/views/base` and `build/views/final`, each with a `manifest.txt` (Shkhara-SFB integration notes, section Hand-off views), and a trial of the netlist, LEF and Liberty steps on a global-route database (`VIEWS_TEST_ODB=`), which fails unless one output's delay differs between SS and FF. The base's views were written from the sixth run's routed database (`make views-revision VIEWS_NAME=base VIEWS_RESULTS=build/shkhara_sfb/results`); the final revision's views have not been written from its routed database |
| `make synth-units` | synthesis with the unit hierarchy kept, for cell counts by unit |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `layout-picture` | pictures of a placed database and of the final GDS |
| `make model`, `make model-faults` | the Murphi models, and the same models with planted faults, each of which must fail |
| `make model-ref-check` | the final revision's reference model on good header sequences and on bad ones, each of which it must report |

Each fault target passes only when its check fails on the broken input.

A stage is rebuilt when the content of its inputs changes, not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench and the reference model it checks against; `tb/models/` holds the SRAM models |
| `model/murphi/` | the protocol models |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | the ORFS configuration and the floorplan, pin, macro, grid, scan and clock hooks |
| `eco/` | the final revision as patches to the frozen RTL and testbench, its run list and the description that `make final-sources` writes |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
