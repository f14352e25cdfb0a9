# Shkhara-SFB

Shkhara-SFB is a cross-die stash forwarding bridge. I/O agents push 64-byte stash writes at the west edge
(`fab_req`), and the bridge carries them to a core cluster on the far die through the die-to-die adapter at the
east edge (`d2d_tx`, `d2d_rx`), three lines to a 256-byte flit. It holds each line in a tracker entry and a line
buffer row until the far die acknowledges it, reissues retried lines oldest first, and writes a declined line back
to the fabric (`fab_wr`) ahead of any later write to that line. Writes to one line are delivered in the order they
were accepted. The block is built in ASAP7 at 1.0 GHz as one flat level with ten SRAM macros, and a final RTL drop
adds a latency-critical class in the same outline and pins.

![Base revision after the clock tree on the 49% outline, cells coloured by unit (red ingress, green scheduler, blue packer, orange decline merger, purple register port, grey buffers and other cells)](runs/closure_base_cts.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. `doc/design_review.rst` keeps the review findings and the tests that cover them.

## Status

Neither revision is signed off. The base revision's RTL is frozen (commit 8d4e1e2, with c7b0af5's one-hot retire
select), and the die is 278.64 x 185.76 um for 49% routed utilization, with the same pin order (commit de535e6). Scan
is now stitched after the tree by nearest neighbour with a penalty for leaving a clock leaf (commit 551ded8), which
cut the scan wire from 183.3 mm to 56.7 mm, and the tree's double-spacing rule is kept on the clock trunk alone
(commit a79c9ed). On that basis global routing of both revisions ends with no overflow and no clock rule dropped, and
its repair leaves the base at -6.4 ps and the final revision at -38.7 ps with global-route parasitics (flow
figures). Detailed routing of the base now converges: the fifth run (`runs/closure_base.rst`, commits a79c9ed and ea9df8a)
ended round 0 with 74,884 violations and round 27 with none, in 2 h 22 min at 10 threads (the third run had 22,749
left after five rounds and four hours), but the router peaked at 47.7 GB and swap was in use. The repair of the routed
design did not finish (its incremental routing counted 2.95 million violations and was stopped), and the final
database and the sign-off have not run on this outline, so the first routed run on the old outline
(`runs/signoff_run.rst`) is still the last full sign-off, **SIGNOFF FAIL** with 22 checks passed, and its figures
below are marked with that run. The final revision is written as patches in `eco/`, passes its own testbench and
coverage, and its mutant check on the restructured issue loop leaves three survivors, each proved equal to the RTL
on its patched unit. It has been through global routing and its repair (`runs/final_revision.rst`) and has no
routed database. Every failing item is listed in `signoff/pending` and below.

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
| Utilization (routed cells over core less RAMs) | 49% within 2 points | 46.1% after global placement, 50.1% after the clock tree; routed figure pending | floorplan check, `runs/closure_base.rst`, commit 13cdab3 |
| Setup WNS after the clock tree, SS | 0 | 0 (flow figure after repair, flow constraints) | `runs/closure_base.rst`, commit 13cdab3 |
| Setup and hold with global-route parasitics | 0 | setup -108.0 ps before and -6.4 ps after the repair of the global-route stage (flow figures); at SS in the functional mode -8.4 ps on 3 endpoints (the decline merger's two clock gate enables and one register-port register) and hold -15.2 ps after it | stage log and stage report, `runs/closure_base.rst` (fifth run), commit a79c9ed |
| Global routing overflow | none, every clock rule kept | none after 3 rounds, no rule dropped, with the tree's rule on the 12 trunk nets of 40 um and more; 1,801,256 um | `runs/closure_base.rst` (fifth run), commit a79c9ed |
| Setup WNS with extracted parasitics, func | 0 at SS, TT and FF | -382.6 ps at SS, -94.4 ps at TT, -2.7 ps at FF in the first routed run | sign-off slack check, `runs/signoff_run.rst`, commit 55b3e9e |
| Hold WNS with extracted parasitics | 0 in both modes | -64.4 ps at SS, -67.5 ps at TT, -76.3 ps at FF in both modes in the first routed run | sign-off slack check, `runs/signoff_run.rst`, commits 55b3e9e and 69639bb |
| SLVT share | at most 28% | 7.72% in the first routed run | own Vt check, `runs/signoff_run.rst`, commit 55b3e9e |
| `clk` insertion delay at SS | at most 500 ps | 460.1 to 597.4 ps after the clock stage of the BUFx12 tree on the 49% outline | own clock check on the clock stage, `runs/closure_base.rst`, commit f5afc95 |
| `clk` skew | at most 60 ps, port registers 50 ps | 137.3 ps at SS and 94.4 ps at FF after the clock stage; port registers 46.3 ps at SS and 25.4 ps at FF | own clock check on the clock stage, `runs/closure_base.rst`, commit f5afc95 |
| Detailed routing violations | none | 156,806 in the sign-off's routing check of the first routed run after one round; on the 49% outline the router's own count fell from 74,884 after round 0 to none after round 27 in the fifth run (2 h 22 min at 10 threads, peak 47.7 GB); the sign-off's routing check has not run on it | `runs/signoff_run.rst`; `runs/closure_base.rst`, commits a79c9ed and ea9df8a |
| Power on the workload, SS | reported | 94.61 mW in the first routed run, 62.42 mW of it in the RAMs (an estimate, abstract RAM models) | sign-off power check, `runs/signoff_run.rst`, commit 55b3e9e |
| Static IR drop | 3% per rail | 2.33% on VDD, 1.97% on VSS in the first routed run, with 5.4 um straps everywhere | sign-off IR check, `runs/signoff_run.rst`, commit 55b3e9e |
| DRC, LVS | clean | 12,367 DRC markers and 2,658 LVS shorts in the first routed run | `runs/signoff_run.rst`, commit 55b3e9e |
| Slew and capacitance | the cells' limits | 3,928 pins over 320 ps and 9 outputs over the capacitance limit at SS in the first routed run | `runs/signoff_run.rst`, commit 55b3e9e |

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

- Detailed routing of the base revision converged in the fifth run (none left after round 27, 2 h 22 min at 10
  threads), but the router's memory grows with the routed design, to 47.7 GB, so it does not fit the 48 GB machine
  without swap (up to 5.3 GB in use while two clock-stage trials shared the machine), and a smaller C library heap
  count did not change that at full size. The slowest rounds were in the ingress's overflow table north of the
  south-west line RAM and the scheduler's block north of the south line RAMs, where the clock stage's buffers take the
  cell area from about 50% to 70 to 78% (`runs/closure_base.rst`).
- The routed base design has not been repaired to the end, filled, streamed out or signed off: with OpenROAD's
  extraction it misses setup by 92.1 ps and hold by 33.1 ps before repair (flow figures, fifth run). The repair
  stage's own detailed routing counted 2,951,113 violations in its first round on that database, so `make eco` does
  not yet route its changes incrementally and was stopped (`runs/closure_base.rst`).
- The clock tree misses its insertion and skew targets already at the clock stage: 460.1 to 597.4 ps and 137.3 ps at
  SS for the base, 455.8 to 576.8 ps and 121.0 ps for the final revision, whose port registers spread 59.3 ps against
  the sign-off's 50 ps. Three tree settings were tried on the base (`runs/closure_base.rst`).
- With global-route parasitics the base misses setup by 8.4 ps at SS after repair (stage report), on the decline
  merger's two clock gates, whose enables come from `fab_wr_ready` while their clock pins see the edge early, and one
  register-port register; hold misses by 15.2 ps at SS and 35.7 ps in the flow's figure. Hold, slew and capacitance
  on the routed design are left to its repair (`make eco`), which has not run on this outline.
- The scan order by nearest neighbour costs 3,965 hold buffers at the clock stage, against 1 for whole clock leaves;
  a trial with a larger penalty for later capture clocks placed 2,706 for 14.9 mm more scan wire
  (`runs/closure_base.rst`).
- Decline-all traffic runs at 2.493 lines per flit, and beat 1 of a declined line comes late on `fab_wr` (above); the
  base RTL is frozen and a faster merger is left to a later patch.
- Mutant proofs are unit-level, from an all-zero start and in the functional mode (`tb/README.md`).
- The final revision's issue loop meets at placement with +36.8 ps, short of the +50 ps aimed for; after the repair
  of its global-route stage the design misses setup by 29.4 ps at SS on 7 endpoints, the worst on the decline
  merger's clock gates, with the scheduler's `head_entry` registers at -8.3 ps. Its detailed routing, pin comparison
  and sign-off have not run, and `make views` has not run on a routed database. Release 1.0 is not declared.

## Building and testing

You need the tools that this machine carries: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and `jq`. `make model` also needs
`rumur` (`apt-get install rumur`). `build/` may be a link to a folder outside the checkout. Detailed routing of
the base revision peaks at 47.4 GB at 10 threads and 47.8 GB at 12 on the 49% outline (`runs/closure_base.rst`), so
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
| `make eco` | the repair stage on the routed database: extraction, slew, capacitance, setup and hold repair, and the changed nets routed again |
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
| `make views`, `views-grt-test` | the hand-off views of both revisions in `build/views/base` and `build/views/final`, each with a `manifest.txt` (Shkhara-SFB integration notes, section Hand-off views), and a trial of the netlist, LEF and Liberty steps on a global-route database (`VIEWS_TEST_ODB=`), which fails unless one output's delay differs between SS and FF. `make views` has not yet run on a routed database |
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
