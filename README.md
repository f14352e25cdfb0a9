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

Neither revision is signed off. The base revision's RTL is frozen (commit 8d4e1e2, with c7b0af5's one-hot retire
select), with the same pin order since commit de535e6. The die is 281.88 x 187.92 um (commit 970568f), the largest
1.5 : 1 die within the specification's 53,500 um2, because the cells of the eighth run filled 51.4% of the earlier
278.64 x 185.76 um core. The ninth run (`runs/closure_base.rst`, commits 970568f and 779e9b6) rebuilt the base from
synthesis in that outline, with wide clock leaves split under copies of their buffer and wide scan enable nets split
after the tree: global routing ended with no overflow and setup -29.2 ps after its repair (flow figure), and
detailed routing with no violation after round 16, in 1 h 55 min at 10 threads (peak 47.7 GB). The repair of the
routed design (`make eco SFB_ECO=repair`) exists, but its routing has not converged on this design, so it is off by
default and the router's database was signed off unrepaired: **SIGNOFF FAIL**, 24 checks passed, with routing, DRC,
LVS, IR drop and power passing; setup -71.4 ps at SS, hold -8.4 ps at FF, data slew (857 pins at SS) and clock slew
(127.8 ps on 35 pins at TT) open on listed rows; the clk port registers now spread 88.3 ps at SS, a new failure; and
the goal check failed on the configuration's old die width and height, which now name the new outline (run again
alone: only its listed row open). Routed utilization is 50.3%, inside the 2-point band. The figures marked "ninth
run" below come from that sign-off; older figures name their run. The final revision is written as patches in
`eco/`, passes its own testbench and coverage, its mutant check on the restructured issue loop leaves three
survivors, each proved equal to the RTL on its patched unit, and its issue loop meets at placement in the new outline
with +4.8 ps (`runs/final_revision.rst`). It has no routed database: its detailed router passed 46 GB within the first
third of its first round in the earlier outline. Every failing item is listed in `signoff/pending` and below.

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
| Outline | 1.5 : 1, 51,000 to 53,500 um2 | 281.88 x 187.92 um (52,971 um2) | `flow/config.mk` and `doc/spec.rst` (Outline), commit 970568f |
| Utilization (routed cells over core less RAMs) | 49% within 2 points | 50.3% (21,233 um2 of cells in 42,230 um2), ninth run (eighth run, earlier outline: 51.4%) | floorplan check on the final database, `runs/closure_base.rst`, commit 779e9b6 |
| Setup WNS after the clock tree, SS | 0 | 0 (flow figure after repair, flow constraints) | `runs/closure_base.rst`, commit 13cdab3 |
| Setup and hold with global-route parasitics | 0 | setup -108.0 ps before and -6.4 ps after the repair of the global-route stage (flow figures); at SS in the functional mode -8.4 ps on 3 endpoints (the decline merger's two clock gate enables and one register-port register) and hold -15.2 ps after it | stage log and stage report, `runs/closure_base.rst` (fifth run), commit a79c9ed |
| Global routing overflow | none, every clock rule kept | none after 3 rounds, no rule dropped, with the tree's rule on the 12 trunk nets of 40 um and more; 1,801,256 um | `runs/closure_base.rst` (fifth run), commit a79c9ed |
| Setup WNS with extracted parasitics, func | 0 at SS, TT and FF | -71.4 ps at SS (45 endpoints, 0.681 ns in all, worst `u_ingress.hb_slot_index[4]` to `rsp_addr[38]`), ninth run, no repair after the router (eighth run: -51.4 ps; first routed run: -382.6 ps) | sign-off slack check, `runs/closure_base.rst`, commit 779e9b6 |
| Hold WNS with extracted parasitics | 0 in both modes | -4.7 ps at SS (3 endpoints), -5.1 ps at TT (1), -8.4 ps at FF (39) in both modes, ninth run, no repair after the router | sign-off slack check, `runs/closure_base.rst`, commit 779e9b6 |
| SLVT share | at most 28% | 8.38% (10,295 of 122,908 cells), sixth run | own Vt check, `runs/closure_base.rst`, commit a6e29d1 |
| `clk` insertion delay at SS | at most 500 ps | 396.1 to 554.7 ps, mean 490.5 ps, on the routed design, ninth run | own clock check, `runs/closure_base.rst`, commit 779e9b6 |
| `clk` skew | at most 60 ps, port registers 50 ps | 158.6 ps at SS and 97.7 ps at FF over registers and RAMs (own check); port registers 88.3 ps at SS (15 of 1,081 over) and 63.7 ps at TT (sign-off), ninth run; the eighth run's port registers passed with 34.1 ps | own clock check and sign-off clocks check, `runs/closure_base.rst`, commit 779e9b6 |
| Detailed routing violations | none | 0 rule violations, 0 shorts and no open net in the sign-off's routing check, 1,559,019 um, ninth run (router: 75,913 after round 0, none after round 16) | sign-off routing check, `runs/closure_base.rst`, commit 779e9b6 |
| Power on the workload, SS | reported | 94.54 mW (an estimate, abstract RAM models), ninth run | sign-off power check, `runs/closure_base.rst`, commit 779e9b6 |
| Static IR drop | 3% per rail | VDD 2.10% (13.2 mV at a clock buffer), VSS 1.93% (at line RAM 7), ninth run (eighth run: 2.02% and 1.91%) | sign-off IR check, `runs/closure_base.rst`, commits a750b9b and 779e9b6 |
| DRC, LVS | clean | DRC 3 of 3 items and LVS 7 of 7 items pass (the kit has no LVS deck: wiring traced to the cells' pins), ninth run | sign-off DRC and LVS checks, `runs/closure_base.rst`, commit 779e9b6 |
| Slew and capacitance | the cells' limits | 857 pins over 320 ps at SS (1,123 at FF), worst 447.1 ps at FF on the ingress overflow table's scan enables; capacitance within the limits; clock slew 127.8 ps at TT on 35 clock pins against 60 ps (eighth run: 125 pins), ninth run, no repair after the router | sign-off electrical and clocks checks, `runs/closure_base.rst`, commit 779e9b6 |

### Final revision

| Target | Limit | Measured | Source |
|---|---|---|---|
| Testbench runs | 12 of 12 pass | 12 of 12, also with the restructured issue loop | sign-off bench check of `signoff/shkhara_sfb_final.toml`, commits bdc4fea and 8a11f63 |
| Throughput, both classes mixed | 3.0 lines per flit | 3.0 with one line in four critical | bench, commit bdc4fea |
| Idle latency, each class | at most 7 cycles | 6 for the base class, 6 for the critical class | bench, commit bdc4fea |
| Line and branch coverage | 90% each | passed (3 of 3 items) | sign-off coverage check, commit bdc4fea |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 on the restructured issue loop; survivors 6, 16 and 105 proved equal to the RTL on the patched units | sign-off mutant check, commit afaacf1; `make mutant-proofs-final`, `runs/final_revision.rst` |
| Cell growth over the base | about 8% | +7.3% at flat synthesis (119,028 cells, 1,080 more flops) | `runs/final_revision.rst` |
| Issue loop at placement, SS | met with no added stage | +4.8 ps in the 281.88 um outline (base +81.9 ps); +36.8 ps in the earlier outline after the loop was restructured (was -101.8 ps) | stage report, `runs/final_revision.rst` and `runs/final_issue_loop.rst`, commits 970568f and 845b3a1 |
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

- The repair of the routed design is not in the signed-off database and is off by default (`SFB_ECO=skip`). On the
  eighth run `make eco` repaired slew, setup (-51.4 to -10.8 ps) and hold (434 buffers) with OpenROAD's extraction,
  but its routing of 11,790 nets with the other 113,145 nets' wires held counted 70,559 violations after round 0 and
  was stopped. Probes on the kit's gcd design (run record, ninth run): plain detailed routing after the repair reroutes
  every net; held wires whose pins stay connected crash the router when it writes its result; nets left with wires but
  no guides leave violations that do not clear. None of these is a working repair yet (`runs/closure_base.rst`).
- On the ninth run's router database the sign-off fails setup at SS by 71.4 ps (45 endpoints, worst in the ingress),
  hold by up to 8.4 ps at FF (39 endpoints), slew at 857 pins at SS (overflow table scan enables: a BUFx24 driving 98
  loads over 16.6 x 13.5 um, under the split's 40 um span limit), clock slew at 127.8 ps on 35 pins at TT (a leaf of 9
  registers over 45.8 x 33.8 um that the one-cut split leaves wide), and the clk port-register skew at 88.3 ps at SS
  (the decline merger's output registers clocked early in the tree of the new placement).
- Detailed routing of the base converges (16 rounds, 1 h 55 min at 10 threads, ninth run), but the router peaks at
  47.7 GB, so it does not fit the 48 GB machine without swap. `MALLOC_ARENA_MAX=2` made no difference on a window
  (3.38 GB either way); the cause is not known.
- The clock tree misses its insertion and skew targets: 396.1 to 554.7 ps and 158.6 ps at SS on the routed base
  (ninth run), 455.8 to 576.8 ps and 121.0 ps at the clock stage for the final revision in the earlier outline. Five
  tree settings and two leaf-split limits were tried on the base (`runs/closure_base.rst`).
- The decline merger's two clock gate enables from `fab_wr_ready` stay at -10.8 ps after the routed repair (flow
  figure, eighth run) and at -32.7 ps after the clock stage on the ninth run, since their clock pins see the edge early; they need a later clock at those gates or a budget change.
- The scan order by nearest neighbour costs 3,965 hold buffers at the clock stage, against 1 for whole clock leaves;
  a trial with a larger penalty for later capture clocks placed 2,706 for 14.9 mm more scan wire
  (`runs/closure_base.rst`).
- Decline-all traffic runs at 2.493 lines per flit, and beat 1 of a declined line comes late on `fab_wr` (above); the
  base RTL is frozen and a faster merger is left to a later patch.
- Mutant proofs are unit-level, from an all-zero start and in the functional mode (`tb/README.md`).
- The final revision's issue loop meets at placement with +4.8 ps in the new outline (+36.8 ps in the earlier one),
  short of the +50 ps aimed for; in the earlier outline, after the repair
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
