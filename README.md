# Shkhara-SFB

Shkhara-SFB is a cross-die stash forwarding bridge. I/O agents push 64-byte stash writes at the west edge
(`fab_req`), and the bridge carries them to a core cluster on the far die through the die-to-die adapter at the
east edge (`d2d_tx`, `d2d_rx`), three lines to a 256-byte flit. It holds each line in a tracker entry and a line
buffer row until the far die acknowledges it, reissues retried lines oldest first, and writes a declined line back
to the fabric (`fab_wr`) ahead of any later write to that line. Writes to one line are delivered in the order they
were accepted. The block is built in ASAP7 at 1.0 GHz as one flat level with ten SRAM macros, and a final RTL drop
adds a latency-critical class in the same outline and pins.

![Base revision after detailed routing in the 281.88 x 187.92 um outline (ninth run), cells coloured by unit (red ingress, green scheduler, blue packer, orange decline merger, purple register port, grey buffers and other cells)](runs/closure_base_ninth.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. `doc/design_review.rst` keeps the review findings and the tests that cover them.

## Status

Neither revision is signed off. The RTL carries three mends at the pins, each with a testbench phase that fails
without it (`runs/port_mends.rst`): the decline merger reads headers ahead of the beats and presents beat 1 in the
cycle after beat 0 (commit 6161b52), the scheduler hands declined lines to the merger in turn and the header read lane
alternates its ports (commit 7f70bae), and the register port's read-data register has no reset (commit 8dcfd86). The final revision's patches are
rebased on the mended units and its twelve runs pass. The pins and the 281.88 x 187.92 um outline are unchanged.

The last signed-off database is the ninth run's (`runs/closure_base.rst`), of the RTL before the mends (commit
6dce98a): **SIGNOFF FAIL**, 24 checks passed, with routing, DRC, LVS, IR drop and power passing; setup -71.4 ps at SS,
hold -8.4 ps at FF, data slew (857 pins at SS), clock slew (127.8 ps on 35 pins at TT) and the clk port-register skew
(88.3 ps at SS) open on listed rows. The rows of the physical targets below give that database's figures unless
they name another run. The twelfth run (`runs/closure_base.rst`, commit a4de3e2) laid out the mended RTL with
cloned clock gates, leaves cut to 40 um and wider scan enable splitting: the clock stage spread clk 111.2 ps at SS
(own check on the tenth run's clock stage, which this run repeated; ninth run, routed: 158.6 ps), global routing ended with no overflow and setup -86.8 ps after its repairs (flow
figure), the worst path being the decline merger's gate enable from `fab_wr_ready`, and detailed routing
converged with no violation after 16 rounds (1,547,295 um, 3 h 48 min with up to 22 GB of swap in use). Its GDS was
written, and its sign-off had not finished when the run was stopped. The final revision of the mended RTL reached global routing (`runs/final_revision.rst`), where its hold repair's
routes left setup at -218.4 ps (flow figure); the global-route hook now repairs setup once more in that case
(commit 6379873), which took that database from -129.7 to -63.3 ps in a trial by hand and has not run inside
the flow. A repair of the routed design by threshold-voltage swaps alone, which keeps
every wire (`SFB_ECO=swap`, commit fc24e99), has run on the kit's example design only. Every failing item is listed in
`signoff/pending` and below.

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
| Cells | about 48,000 | 111,424 at flat synthesis of the mended RTL (tenth run; 110,891 before the mends), 122,908 standard cells after the repair of the global-route stage on the 49% outline (taps left out) | `runs/closure_base.rst`, commits 6ee1025, 13cdab3 and a79c9ed |
| `TRACKER_ENTRIES` | 192 to 256 | 192 | `runs/trial_synthesis.rst` |
| Round trip covered at 3.0 lines per flit | 640 cycles at 256 entries | 470 cycles at 192 entries in the workload run, 3.0 measured up to 496 | bench, commit 8d4e1e2 |
| Outline | 1.5 : 1, 51,000 to 53,500 um2 | 281.88 x 187.92 um (52,971 um2) | `flow/config.mk` and `doc/spec.rst` (Outline), commit 970568f |
| Utilization (routed cells over core less RAMs) | 49% within 2 points | 50.3% (21,233 um2 of cells in 42,230 um2), ninth run (eighth run, earlier outline: 51.4%) | floorplan check on the final database, `runs/closure_base.rst`, commit 779e9b6 |
| Setup WNS after the clock tree, SS | 0 | -92.7 ps on 10 endpoints after the stage's repair, worst the decline merger's address gate enable from `fab_wr_ready`, twelfth run (the tenth run's clock stage repeated; flow figure; fifth run: 0) | `runs/closure_base.rst`, commit a4de3e2 |
| Setup and hold with global-route parasitics | 0 | twelfth run: setup -102.0 ps and hold -28.8 ps before repair, -86.8 ps (TNS -0.61 ns) and hold +4.0 ps after the stage's repairs, with 2,021 hold buffers (flow figures); fifth run: -8.4 ps at SS in the functional mode in the stage report | stage log, `runs/closure_base.rst`, commit a4de3e2 |
| Global routing overflow | none, every clock rule kept | none in either full route and no congestion report from the incremental routes, with the tree's rule kept on the 12 trunk nets of 40 um and more, twelfth run (1,797,346 um); the overflow check before detailed routing passed | stage log and `scripts/check_overflow.sh`, `runs/closure_base.rst`, commit a4de3e2 |
| Setup WNS with extracted parasitics, func | 0 at SS, TT and FF | -71.4 ps at SS (45 endpoints, 0.681 ns in all, worst `u_ingress.hb_slot_index[4]` to `rsp_addr[38]`), ninth run, no repair after the router (eighth run: -51.4 ps; first routed run: -382.6 ps) | sign-off slack check, `runs/closure_base.rst`, commit 779e9b6 |
| Hold WNS with extracted parasitics | 0 in both modes | -4.7 ps at SS (3 endpoints), -5.1 ps at TT (1), -8.4 ps at FF (39) in both modes, ninth run, no repair after the router | sign-off slack check, `runs/closure_base.rst`, commit 779e9b6 |
| SLVT share | at most 28% | 8.38% (10,295 of 122,908 cells), sixth run | own Vt check, `runs/closure_base.rst`, commit a6e29d1 |
| `clk` insertion delay at SS | at most 500 ps | 396.1 to 554.7 ps, mean 490.5 ps, on the routed design, ninth run; 397.8 to 509.0 ps after the clock stage of the tenth run (placement parasitics) | own clock check, `runs/closure_base.rst`, commits 779e9b6 and 6ee1025 |
| `clk` skew | at most 60 ps, port registers 50 ps | 158.6 ps at SS and 97.7 ps at FF over registers and RAMs (own check); port registers 88.3 ps at SS (15 of 1,081 over) and 63.7 ps at TT (sign-off), ninth run; after the tenth run's clock stage 111.2 ps at SS and 67.9 ps at FF, port registers at most 42.2 ps from their mean (own check, placement parasitics) | own clock check and sign-off clocks check, `runs/closure_base.rst`, commits 779e9b6 and 6ee1025 |
| Detailed routing violations | none | twelfth run: none after round 16 in the router, 1,547,295 um, not yet checked by the sign-off; ninth run: 0 rule violations, 0 shorts and no open net in the sign-off's routing check, 1,559,019 um | router log, `runs/closure_base.rst`, commits a4de3e2 and 779e9b6 |
| Power on the workload, SS | reported | 94.54 mW (an estimate, abstract RAM models), ninth run | sign-off power check, `runs/closure_base.rst`, commit 779e9b6 |
| Static IR drop | 3% per rail | VDD 2.10% (13.2 mV at a clock buffer), VSS 1.93% (at line RAM 7), ninth run (eighth run: 2.02% and 1.91%) | sign-off IR check, `runs/closure_base.rst`, commits a750b9b and 779e9b6 |
| DRC, LVS | clean | DRC 3 of 3 items and LVS 7 of 7 items pass (the kit has no LVS deck: wiring traced to the cells' pins), ninth run | sign-off DRC and LVS checks, `runs/closure_base.rst`, commit 779e9b6 |
| Slew and capacitance | the cells' limits | 857 pins over 320 ps at SS (1,123 at FF), worst 447.1 ps at FF on the ingress overflow table's scan enables; capacitance within the limits; clock slew 127.8 ps at TT on 35 clock pins against 60 ps (eighth run: 125 pins), ninth run, no repair after the router | sign-off electrical and clocks checks, `runs/closure_base.rst`, commit 779e9b6 |

### Final revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| Testbench runs | 12 of 12 pass | 12 of 12 with the mends at the pins, also with the restructured issue loop | bench, commit 3353392; sign-off bench check of `signoff/shkhara_sfb_final.toml`, commits bdc4fea and 8a11f63 |
| Throughput, both classes mixed | 3.0 lines per flit | 3.0 with one line in four critical | bench, commit bdc4fea |
| Idle latency, each class | at most 7 cycles | 6 for the base class, 6 for the critical class | bench, commit bdc4fea |
| Line and branch coverage | 90% each | passed (3 of 3 items) | sign-off coverage check, commit bdc4fea |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 on the sources rebased on the mended units (493 s at 4 jobs); survivors 6, 17 and 105 proved equal to the RTL on the patched units (175 s, 403 s and 113 s), and the proof finds the visible ingress mutant (cycle 5) | sign-off mutant check of the final revision and `make mutant-proofs-final` and `mutant-proofs-final-fault`, commits ddcd1ac and 1dbe623 |
| Cell growth over the base | about 8% | +9.0% at flat synthesis of the mended RTL (121,422 cells against 111,424); +7.3% before the mends (119,028 cells, 1,080 more flops) | `runs/final_revision.rst`, commit a4de3e2 |
| Issue loop at placement, SS | met with no added stage | +4.8 ps in the 281.88 um outline (base +81.9 ps); +36.8 ps in the earlier outline after the loop was restructured (was -101.8 ps) | stage report, `runs/final_revision.rst` and `runs/final_issue_loop.rst`, commits 970568f and 845b3a1 |
| `clk` insertion and skew after the clock stage | at most 500 ps and 60 ps, port registers 50 ps | 455.8 to 576.8 ps and 121.0 ps at SS, 73.0 ps at FF; port registers 59.3 ps at SS and 34.3 ps at FF | own clock check on the clock stage, `runs/final_revision.rst`, commit 74ade54 |
| Global routing | no overflow, every clock rule kept | mended RTL, with the hook's extra setup repair: no overflow (1,891,448 um in the full route of the repaired design), overflow check passed; setup -57.7 ps after the setup repairs, -218.4 ps after the hold repair's routes, -82.3 ps (TNS -1.91 ns) with hold -19.6 ps after the extra setup repair and its route (flow figures) | stage log, `runs/final_revision.rst`, commit ddcd1ac |
| Pins and outline | same as the base | not compared yet: the `[frozen]` check needs both routed databases | `signoff/shkhara_sfb_final.toml` |

The cell count is well over the estimate of 48,000 at either end of the accepted range of `TRACKER_ENTRIES`.
`runs/trial_synthesis.rst` gives the count by unit and the cause: the flip-flop count of the tracker, the overflow
table and the fresh-line store, and three cells for each stored bit in this kit. Neither function nor storage was cut
to reach the estimate, and 192 entries is the end of the range nearest to it. At 192 entries the tracker covers a
round trip of 470 cycles at full rate, not 640.

The block is one flat level, so the sign-off timing is the flat timing.

## Open items

- The mended RTL has no sign-off in either revision. The base's twelfth run routed clean in detail (no violation after 16
  rounds), and its GDS was written, but its sign-off and own checks had not finished when the run
  was stopped. The final revision
  reached global routing only, at -218.4 ps after its hold repair (flow figure); the hook's new setup pass took the
  same database from -129.7 to -63.3 ps in a trial by hand, and has not run inside the flow.
- The decline merger's output gate enables from `fab_wr_ready` are the worst setup paths in both revisions (-86.8 ps
  after the twelfth run's global-route stage, flow figure), because the port is budgeted from the mean arrival at the port registers and the gates are
  clocked earlier; feeding the port to the registers' load select instead was worse (-190.3 ps on 610 endpoints).
- With every line declined, the longest wait from a decline on `d2d_rx` to its fabric write is 614 cycles (random
  run, seed 10), over the 600 cycles that three cycles a line would give for a full tracker. The testbench checks the
  count of writes ahead of a declined line, which holds, and prints the wait without checking it.
- The routed repair with new cells (`SFB_ECO=repair`, flow/eco.tcl) did not converge on the eighth run: its routing of
  11,790 nets with the other nets' wires held counted 70,559 violations after round 0 (`runs/closure_base.rst`), and
  the probes on the kit's gcd design found no working method. It stays in the tree, off by default; it last ran at
  commit abf106e. The swap repair (`SFB_ECO=swap`) keeps every wire but mends only what a flavour change can: on the
  kit's gcd design it raised hold from -6.8 to -5.1 ps with 23 swaps and found almost no setup gain, since that design
  is mostly in the fastest flavour already.
- On the ninth run's routed database the sign-off fails setup at SS by 71.4 ps, hold by up to 8.4 ps at FF, slew at
  857 pins at SS, clock slew at 127.8 ps on 35 pins at TT and the clk port-register skew at 88.3 ps at SS (listed
  rows). The clock stage's gate cloning, the leaf split down to 40 um and the scan enable split by load count address
  the last three (tenth run's clock stage: port registers at most 42.2 ps from their mean, no leaf of four or more
  registers over 40 um), but none has been measured after routing.
- The clock tree misses its insertion and skew targets: 397.8 to 509.0 ps and 111.2 ps at SS after the tenth run's
  clock stage, 396.1 to 554.7 ps and 158.6 ps on the ninth run's routed design.
- Detailed routing of the base converges (16 rounds, 1 h 55 min at 10 threads in the ninth run, 3 h 48 min in the
  twelfth with other runs beside it), but the router peaks at 47.5 GB, so it needs swap on a 48 GB machine; the cause
  is not known. The final revision's router has not run in this outline.
- The scan order by nearest neighbour costs about 2,600 hold buffers at the clock stage (tenth run).
- The mutant check of the mended RTL passes with 28 of 30 and 19 of 20 in both revisions. Mutant 11, one bit of the
  packer's oldest-slot encode for its second read port, was caught before only by chance of traffic
  (`runs/port_mends.rst`); the credits run's closing bursts of fetches now catch it. The survivors 6, 19 and 104 are
  proved equal to the mended RTL, and the final revision's 6, 17 and 105 on its rebased patched units. Mutant
  proofs are unit-level, from an all-zero start and in the functional mode (`tb/README.md`).
- The final revision's issue loop meets at placement with +4.8 ps in the new outline. Its mended RTL has no routed
  database, so its pin comparison, sign-off and views have not run. Release 1.0 is not declared.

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
| `make eco` | the stage after detailed routing. By default (`SFB_ECO=skip`) the router's database goes on to fill, GDS and sign-off unrepaired, because the repair's routing has not converged on this design. With `SFB_ECO=repair` on the command line of `make eco`, `fill`, `final` or `gds`, it runs the repair: extraction, slew, capacitance, setup and hold repair, and the changed nets routed again with the other nets' wires held. With `SFB_ECO=swap` it repairs setup and then hold by threshold-voltage swaps of the same footprint alone, so no wire changes, and it fails if any cell moved or was added |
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
| `make views`, `views-grt-test` | the hand-off views of both revisions in `build/views/base` and `build/views/final`, each with a `manifest.txt` (Shkhara-SFB integration notes, section Hand-off views), and a trial of the netlist, LEF and Liberty steps on a global-route database (`VIEWS_TEST_ODB=`), which fails unless one output's delay differs between SS and FF. The base's views were written from the sixth run's routed database (`make views-revision VIEWS_NAME=base VIEWS_RESULTS=build/shkhara_sfb/results`); the final revision has no routed database |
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
