# Shkhara-SFB

Shkhara-SFB is a cross-die stash forwarding bridge. I/O agents push 64-byte stash writes at the west edge
(`fab_req`), and the bridge carries them to a core cluster on the far die through the die-to-die adapter at the
east edge (`d2d_tx`, `d2d_rx`), three lines to a 256-byte flit. It holds each line in a tracker entry and a line
buffer row until the far die acknowledges it, reissues retried lines oldest first, and writes a declined line back
to the fabric (`fab_wr`) ahead of any later write to that line. Writes to one line are delivered in the order they
were accepted. The block is built in ASAP7 at 1.0 GHz as one flat level with ten SRAM macros, and a final RTL drop
adds a latency-critical class in the same outline and pins.

![Base revision after detailed routing on the 49% outline (sixth run), cells coloured by unit (red ingress, green scheduler, blue packer, orange decline merger, purple register port, grey buffers and other cells)](runs/closure_base_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. `doc/design_review.rst` keeps the review findings and the tests that cover them.

## Status

Neither revision is signed off. The base revision's RTL is frozen (commit 8d4e1e2, with c7b0af5's one-hot retire
select), and the die is 278.64 x 185.76 um for 49% routed utilization, with the same pin order (commit de535e6). Scan
is stitched after the tree by nearest neighbour with a penalty for leaving a clock leaf (commit 551ded8), and the
tree's double-spacing rule is kept on the clock trunk alone (commit a79c9ed). The sixth run (`runs/closure_base.rst`)
rebuilt the base from synthesis on a new machine and repeated the fifth run exactly: global routing with no overflow,
and detailed routing with no violation after round 27 (2 h 44 min at 10 threads, peak 47.8 GB). The repair of the
routed design (`make eco`) takes setup to -27.9 ps and clears hold with OpenROAD's extraction, but its routing of the
changes, with the other nets' wires held, counted 90,952 violations after its first round and was stopped, so the
router's database was filled, streamed out and signed off without the repair (`make gds SFB_ECO=skip`, commit
5983c4e): **SIGNOFF FAIL**, 20 checks passed, with routing, DRC and LVS clean, and setup -92.1 ps at SS, hold -33.1 ps,
slew, clock slew and the VDD drop (3.04%) failing. With the pending list brought up to date, a second run on the same
database gives **SIGNOFF OPEN**, 23 checks passed, open ir, slack, clocks, electrical and goals. The seventh run
(commit 1302741) repaired hold and setup again at the global-route stage against a full route of the repaired design,
but its routed design still read setup -97.6 ps with OpenROAD's extraction. On that database the estimator's wire
model read the worst paths 101 to 122 ps better than extraction of the same wires, so global routing now estimates
wire capacitance at 1.10 times the platform's figure (commit 2a35a2d). The eighth run (`runs/closure_base.rst`)
rebuilt the base from the floorplan with that and the new grid (M6 at 5.4 um over the RAMs, 1.8 um RAM halo, commit
a750b9b): detailed routing converged to no violation after round 16 in 2 h 9 min at 10 threads (peak 47.8 GB, 2.7 GB
of swap). Its routed repair reached setup -10.8 ps, but its routing counted 70,559 violations after round 0 and was
stopped, so the router's database was signed off without it (`make gds SFB_ECO=skip`, commit abf106e): setup -51.4 ps
at SS on 40 endpoints, hold -8.9 ps at FF on 44, VDD drop 2.02% (passes), DRC, LVS and routing clean, with slew,
clock slew and the goal row failing as open rows; ir failed only because its pending row was no longer needed. The
row is gone from `signoff/pending`, and the ir check was run again alone with the new list (see the run record); the
full sign-off was not run again with it. The figures marked "eighth run" below come from that sign-off; older figures name their run. The final revision is written as patches in `eco/`, passes its own testbench and
coverage, and its mutant check on the restructured issue loop leaves three survivors, each proved equal to the RTL
on its patched unit. It has been through global routing and its repair (`runs/final_revision.rst`) and has no
routed database: its detailed router passed 46 GB within the first third of its first round. Every failing item is
listed in `signoff/pending` and below.

### Base revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput (workload run) | 3.0 lines per flit | 3.0, also with START 0 to 400 ns later and seeds 1 to 8 | bench, commit 5bbc7ab |
| Idle latency, first data beat to header beat | at most 7 cycles | 6 | bench, commit 5bbc7ab |
| Testbench runs | 12 of 12 pass | 12 of 12 | bench, commit 3ca58bb |
| Decline-all traffic | 3.0 lines per flit in review finding 4 | 2.493 (2.493 to 2.547 over seeds 1 to 8), the rate that the specification now states | bench, `runs/decline_merger.rst`, commit 49ce5ae |
| Beat 1 of a declined line on `fab_wr` | the cycle after beat 0 | late for up to 87 of 204 lines in one run, up to 6 cycles | bench figure `bench_max_wr_beat_gaps`, commit 49ce5ae |
| Line and branch coverage | 90% each | 99.00% of lines, 98.44% of branches | sign-off coverage check, commit 3ca58bb |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 6, 18 and 104 proved equal to the RTL at the unit level | sign-off mutant check, commit 3ca58bb; `make mutant-proofs`, commit 0ad95df |
| Cells | about 48,000 | 110,891 at flat synthesis of the frozen RTL, 122,908 standard cells after the repair of the global-route stage on the 49% outline (taps left out) | `runs/closure_base.rst`, commits 13cdab3 and a79c9ed |
| `TRACKER_ENTRIES` | 192 to 256 | 192 | `runs/trial_synthesis.rst` |
| Round trip covered at 3.0 lines per flit | 640 cycles at 256 entries | 470 cycles at 192 entries in the workload run, 3.0 measured up to 496 | bench, commit 8d4e1e2 |
| Outline | 1.5 : 1, 51,000 to 53,500 um2 | 278.64 x 185.76 um (51,760 um2) | `flow/config.mk`, commit de535e6 |
| Utilization (routed cells over core less RAMs) | 49% within 2 points | 50.7% (20,795 um2 of cells in 41,043 um2), sixth run | floorplan check on the final database, `runs/closure_base.rst`, commit a6e29d1 |
| Setup WNS after the clock tree, SS | 0 | 0 (flow figure after repair, flow constraints) | `runs/closure_base.rst`, commit 13cdab3 |
| Setup and hold with global-route parasitics | 0 | setup -108.0 ps before and -6.4 ps after the repair of the global-route stage (flow figures); at SS in the functional mode -8.4 ps on 3 endpoints (the decline merger's two clock gate enables and one register-port register) and hold -15.2 ps after it | stage log and stage report, `runs/closure_base.rst` (fifth run), commit a79c9ed |
| Global routing overflow | none, every clock rule kept | none after 3 rounds, no rule dropped, with the tree's rule on the 12 trunk nets of 40 um and more; 1,801,256 um | `runs/closure_base.rst` (fifth run), commit a79c9ed |
| Setup WNS with extracted parasitics, func | 0 at SS, TT and FF | -92.1 ps at SS (191 endpoints, TNS -3.517 ns), +105.3 ps at TT, +166.5 ps at FF, sixth run, no repair after the router (first routed run: -382.6 ps at SS) | sign-off slack check, `runs/closure_base.rst`, commits b017d38 and 5983c4e |
| Hold WNS with extracted parasitics | 0 in both modes | -26.8 ps at SS (27 endpoints), -25.5 ps at TT (115), -33.1 ps at FF (787) in both modes, sixth run, no repair after the router | sign-off slack check, `runs/closure_base.rst`, commits b017d38 and 5983c4e |
| SLVT share | at most 28% | 8.38% (10,295 of 122,908 cells), sixth run | own Vt check, `runs/closure_base.rst`, commit a6e29d1 |
| `clk` insertion delay at SS | at most 500 ps | 437.4 to 577.8 ps, mean 511.7 ps, on the routed design, sixth run | own clock check, `runs/closure_base.rst`, commit a6e29d1 |
| `clk` skew | at most 60 ps, port registers 50 ps | 140.3 ps at SS and 100.2 ps at FF over registers and RAMs (own check); port registers within 35.2 ps of their mean at SS, 24.4 ps at TT, 19.3 ps at FF (sign-off), sixth run | own clock check and sign-off clocks check, `runs/closure_base.rst`, commit a6e29d1 |
| Detailed routing violations | none | 0 rule violations, 0 shorts, 0 of 122,248 nets open in the sign-off's routing check, 1,540,359 um, sixth run (router: 74,884 after round 0, none after round 27) | sign-off routing check, `runs/closure_base.rst`, commits b017d38 and 5983c4e |
| Power on the workload, SS | reported | 94.25 mW, 62.41 mW of it in the RAMs (an estimate, abstract RAM models), sixth run | sign-off power check, `runs/closure_base.rst`, commit 5983c4e |
| Static IR drop | 3% per rail | 3.04% on VDD at a line RAM, 2.99% on VSS, with 10.8 um straps over the logic, sixth run (first routed run, 5.4 um straps everywhere: 2.33%) | sign-off IR check, `runs/closure_base.rst`, commit 5983c4e |
| DRC, LVS | clean | no judged DRC marker in 258 rules on 107 of 532 windows; no LVS short or open, 1,030 ports labelled (the kit has no LVS deck: wiring traced to the cells' pins), sixth run | sign-off DRC and LVS checks, `runs/closure_base.rst`, commit 5983c4e |
| Slew and capacitance | the cells' limits | 855 pins over 320 ps at SS (1,218 at FF), worst 440.6 ps on the ingress overflow table's scan enables; capacitance within the limits; clock slew 157 ps at TT on 119 clock pins against 60 ps, sixth run, no repair after the router | sign-off electrical and clocks checks, `runs/closure_base.rst`, commit 5983c4e |

### Final revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| Testbench runs | 12 of 12 pass | 12 of 12, also with the restructured issue loop | sign-off bench check of `signoff/shkhara_sfb_final.toml`, commits bdc4fea and 8a11f63 |
| Throughput, both classes mixed | 3.0 lines per flit | 3.0 with one line in four critical | bench, commit bdc4fea |
| Idle latency, each class | at most 7 cycles | 6 for the base class, 6 for the critical class | bench, commit bdc4fea |
| Line and branch coverage | 90% each | passed (3 of 3 items) | sign-off coverage check, commit bdc4fea |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 on the restructured issue loop; survivors 6, 16 and 105 proved equal to the RTL on the patched units | sign-off mutant check, commit afaacf1; `make mutant-proofs-final`, `runs/final_revision.rst` |
| Cell growth over the base | about 8% | +7.3% at flat synthesis (119,028 cells, 1,080 more flops) | `runs/final_revision.rst` |
| Issue loop at placement, SS | met with no added stage | +36.8 ps after the loop was restructured (was -101.8 ps; base +92.6 ps); whole design -21.8 ps (base -22.1 ps) | stage report, `runs/final_issue_loop.rst`, commit 845b3a1 |
| `clk` insertion and skew after the clock stage | at most 500 ps and 60 ps, port registers 50 ps | 455.8 to 576.8 ps and 121.0 ps at SS, 73.0 ps at FF; port registers 59.3 ps at SS and 34.3 ps at FF | own clock check on the clock stage, `runs/final_revision.rst`, commit 74ade54 |
| Global routing | no overflow, every clock rule kept | none after 3 rounds, no rule dropped (10 trunk nets keep the rule), 1,809,213 um; setup -67.9 ps before and -38.7 ps after repair (flow figures), -29.4 ps on 7 endpoints and hold -3.7 ps at SS in the stage report, worst on the decline merger's clock gate enables | stage log and stage report, `runs/final_revision.rst`, commit a79c9ed |
| Pins and outline | same as the base | not compared yet: the `[frozen]` check needs both routed databases | `signoff/shkhara_sfb_final.toml` |

The cell count is well over the estimate of 48,000 at either end of the accepted range of `TRACKER_ENTRIES`.
`runs/trial_synthesis.rst` gives the count by unit and the cause: the flip-flop count of the tracker, the overflow
table and the fresh-line store, and three cells for each stored bit in this kit. Neither function nor storage was cut
to reach the estimate, and 192 entries is the end of the range nearest to it. At 192 entries the tracker covers a
round trip of 470 cycles at full rate, not 640.

The block is one flat level, so the sign-off timing is the flat timing.

## Open items

- The repair of the routed design is not in the signed-off database. On the eighth run `make eco` repaired slew,
  setup (-51.4 to -10.8 ps, the rest on the decline merger's clock gate enables) and hold (434 buffers) with
  OpenROAD's extraction and sent 11,790 nets to the router again with the other 113,145 nets' wires held, but the
  router counted 70,559 violations after round 0 (a whole new route: 78,351) and used 7.4 GB of swap, and was stopped.
  The held nets' pins are disconnected while the router runs; whether their wires then count as shorts against pins of
  no net is the first thing to test (`runs/closure_base.rst`, eighth run).
- On the router's database the sign-off fails setup at SS by 51.4 ps (40 endpoints, worst
  `u_scheduler.direct2_seq[4]`), hold by up to 8.9 ps at FF (44 endpoints, scan hops), slew at 748 pins at SS (the
  ingress overflow table's scan enables), and clock slew at 132.5 ps on 125 clock pins at TT (eighth run).
- Clock slew: the misses are on the gated leaves of the ingress overflow table, whose registers are spread over up to
  73 x 44 um under one leaf buffer (seventh run's database); the tree settings have not been changed for it.
- Routed utilization is 51.4% against 49% within 2 points, so the own floorplan check fails (eighth run; the sixth
  run's 50.7% passed), after the larger repair at global route.
- Detailed routing of the base converges (16 rounds, 2 h 9 min at 10 threads, eighth run), but the router peaks at
  47.8 GB, so it does not fit the 48 GB machine without swap (2.7 GB in use at the peak).
- The clock tree misses its insertion and skew targets: 446.9 to 575.2 ps and 128.2 ps at SS on the routed base
  (eighth run), 455.8 to 576.8 ps and 121.0 ps at the clock stage for the final revision, whose port registers spread
  59.3 ps there against the sign-off's 50 ps; the base's port registers pass, within 34.1 ps of their mean (eighth run). Five tree settings were
  tried on the base (`runs/closure_base.rst`).
- The decline merger's two clock gate enables from `fab_wr_ready` stay at -10.8 ps after the routed repair (flow
  figure, eighth run), since their clock pins see the edge early; they need a later clock at those gates or a budget change.
- The scan order by nearest neighbour costs 3,965 hold buffers at the clock stage, against 1 for whole clock leaves;
  a trial with a larger penalty for later capture clocks placed 2,706 for 14.9 mm more scan wire
  (`runs/closure_base.rst`).
- Decline-all traffic runs at 2.493 lines per flit, and beat 1 of a declined line comes late on `fab_wr` (above); the
  base RTL is frozen and a faster merger is left to a later patch.
- Mutant proofs are unit-level, from an all-zero start and in the functional mode (`tb/README.md`).
- The final revision's issue loop meets at placement with +36.8 ps, short of the +50 ps aimed for; after the repair
  of its global-route stage the design misses setup by 29.4 ps at SS on 7 endpoints, the worst on the decline
  merger's clock gates, with the scheduler's `head_entry` registers at -8.3 ps. Its detailed router passed 46 GB
  within the first third of its first round (66,236 violations at 30%, against the base's 17,690), so it does not
  fit this machine as the flow stands; its pin comparison, sign-off and views have not run. The base's views were
  written from the sixth run's unrepaired database. Release 1.0 is not declared.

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
placement, the early sign-off run on the placed database, the floorplan and scan-target check, and that check on a
bad floorplan, which must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | the flow, stage by stage, in `build/shkhara_sfb` |
| `make signoff` | both revisions to GDS from a clean checkout, each with the repair stage, the full sign-off run and the own checks, and where each result is |
| `make signoff-base`, `signoff-final` | the same for one revision |
| `make eco` | the stage after detailed routing. By default (`SFB_ECO=skip`) the router's database goes on to fill, GDS and sign-off unrepaired, because the repair's routing has not converged on this design. With `SFB_ECO=repair` on the command line of `make eco`, `fill`, `final` or `gds`, it runs the repair: extraction, slew, capacitance, setup and hold repair, and the changed nets routed again with the other nets' wires held |
| `make final-sources`, `final-<stage>` | the final revision's sources from the frozen ones and the patches in `eco/`, and any flow stage on them in `build/final/shkhara_sfb` |
| `make grt-trial`, `route-trial`, `route-window` | global routing of the clock-stage database with other derates or clock rule lengths, detailed routing of such a trial, and detailed routing of one window of the design with the cells outside it dropped |
| `make mutant-proofs`, `mutant-proofs-fault` | the unit-level equivalence proofs of the three surviving mutants, and the same method on two mutants that change an output, which it must find |
| `make mutant-proofs-final`, `mutant-proofs-final-fault` | the same proofs for the final revision's three survivors on its patched units in `build/final/src`, and the method on a patched-ingress mutant that changes an output, which it must find |
| `make signoff-run` | the full sign-off run alone, on the flow results that exist (`SIGNOFF_RESULTS=` names another folder) |
| `make own-checks` | the own checks below on the routed database |
| `make check-floorplan` | outline, utilization, macros, keep-outs, pin edges and order, layers and scan chains |
| `make check-vt`, `check-vt-fault` | SLVT share at most 28%, and the same check on a database with half the logic swapped to SLVT |
| `make check-clock`, `check-clock-fault` | clock insertion and skew at SS and FF, with the arrivals at the port registers, and the same check with a port register clocked late |
| `make scan-shift`, `scan-shift-fault` | scan shift simulation through every chain of the routed netlist, and the same with a broken chain |
| `make xcheck`, `xcheck-fault` | four-state reset check in Icarus, and the same with an output left unknown |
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
