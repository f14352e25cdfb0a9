# Shkhara-SFB

Shkhara-SFB is a cross-die stash forwarding bridge. I/O agents push 64-byte stash writes at the west edge
(`fab_req`), and the bridge carries them to a core cluster on the far die through the die-to-die adapter at the
east edge (`d2d_tx`, `d2d_rx`), three lines to a 256-byte flit. It holds each line in a tracker entry and a line
buffer row until the far die acknowledges it, reissues retried lines oldest first, and writes a declined line back
to the fabric (`fab_wr`) ahead of any later write to that line. Writes to one line are delivered in the order they
were accepted. The block is built in ASAP7 at 1.0 GHz as one flat level with ten SRAM macros, and a final RTL drop
adds a latency-critical class in the same outline and pins.

![Frozen RTL after the clock tree, cells coloured by unit](runs/full_pass_cts.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes
are in `doc/integration.rst`. `doc/design_review.rst` keeps the review findings and the tests that cover them.

## Status

The base revision's RTL is frozen at commit 8d4e1e2, with the outline and the pin order. Two RTL changes came
after it: fa9f947 moves two declarations so that Icarus compiles the scheduler, and c7b0af5 adds a one-hot retire
select because the placement timing report put 352 of 392 failing endpoints on the retirement's read of the locator
table (`runs/retire_select.rst`). Neither changes behaviour at the ports. The RTL, testbench,
protocol models, constraints and flow are in place. The latest run (`runs/signoff_run.rst`) took the sign-off pass's
global-route database through one round of detailed routing, fill, the final database and the GDS, and ran the full
sign-off in both modes: **SIGNOFF FAIL**, with 22 checks passed and routing, DRC, LVS, slack, clocks and electrical
failed. The detailed router's one round leaves 156,806 rule violations, 108,024 of them shorts, and the routed design
misses setup by 382.6 ps at SS. The design is **not signed off**. Every failing item is listed in `signoff/pending`
and below, and the final drop is not built.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput (workload run) | 3.0 lines per flit | 3.0, also with START 0 to 400 ns later and seeds 1 to 8 | bench, commit 5bbc7ab |
| Idle latency, first data beat to header beat | at most 7 cycles | 6 | bench, commit 5bbc7ab |
| Testbench runs | 12 of 12 pass | 12 of 12 | bench, commit 5bbc7ab |
| Line and branch coverage | 90% each | 99.00% of lines, 98.44% of branches | sign-off coverage check, commit 63328b3 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the three survivors change nothing at the ports, by the reasons in `tb/README.md` (not proved) | sign-off mutant check, commit 63328b3 |
| Cells | about 48,000 | 111,611 at flat synthesis of the frozen RTL (110,891 with c7b0af5), 127,462 after the clock tree with 5,637 hold buffers | `runs/routed_pass.rst`, commit 91fe6b3 |
| `TRACKER_ENTRIES` | 192 to 256 | 192 | `runs/trial_synthesis.rst` |
| Round trip covered at 3.0 lines per flit | 640 cycles at 256 entries | 470 cycles at 192 entries in the workload run, 3.0 measured up to 496 | bench, commit 8d4e1e2 |
| Setup WNS after placement, SS, ideal clocks | -50 ps | -47.1 ps (TNS -0.39 ns) | `runs/retire_select.rst`, commit c7b0af5 |
| Setup WNS after the clock tree, SS, 1.0 GHz | 0 | -31.4 ps (TNS -0.33 ns) in the project's stage report | `runs/signoff_pass.rst`, commit 4b29276 |
| Setup WNS with global-route parasitics, SS | 0 | -172.3 ps (TNS -55.03 ns), with no repair at that stage | `runs/signoff_pass.rst`, commit 4b29276 |
| Setup WNS with extracted parasitics, func | 0 at SS, TT and FF | -382.6 ps at SS (1,769 endpoints, TNS -165.72 ns), -94.4 ps at TT, -2.7 ps at FF | sign-off slack check, `runs/signoff_run.rst`, commit 55b3e9e |
| Hold WNS with extracted parasitics | 0 in both modes | func: -64.4 ps at SS, -67.5 ps at TT, -76.3 ps at FF; shift: the same after 69639bb (-329.7 ps at SS in the full run, before it) | sign-off slack check, `runs/signoff_run.rst`, commits 55b3e9e and 69639bb |
| Setup WNS in shift | 0 | +4,794.6 ps at SS | sign-off slack check, `runs/signoff_run.rst`, commit 55b3e9e |
| Utilization (cells over core less macros) | 49% | 50.4% synthesized, 61.4% placed | floorplan check on the final database, `runs/signoff_run.rst`, commit f7f984c |
| Outline | 1.5 : 1 | 255.96 x 170.64 um die | `flow/config.mk`, sign-off goals |
| SLVT share | at most 28% | 7.72% on the final database | own Vt check, `runs/signoff_run.rst`, commit 55b3e9e |
| `clk` insertion delay at SS | at most 500 ps | 422 to 621 ps on the routed design (426 to 538 ps after the clock tree); 425 to 490 ps at the 1,066 port registers | own clock check on 6_final, `runs/signoff_run.rst`, commit 55b3e9e |
| `clk` skew | at most 60 ps | 199 ps at SS and 159 ps at FF on the routed design (112 and 74 ps after the clock tree); the port registers spread 64.5 ps at SS own check, 55.4 ps in the sign-off (limit 50 ps) | own clock check and sign-off clocks check, `runs/signoff_run.rst`, commit 55b3e9e |
| Global routing overflow | none | none after three sets of rounds at full track count, 27 clock rules dropped | `runs/signoff_pass.rst`, commit 4b29276 |
| Detailed routing violations | none | 156,806 rule violations in the sign-off routing check (423,187 as the router counts them) after its one round, 108,024 shorts; no open net | sign-off routing check, `runs/signoff_run.rst`, commit 55b3e9e |
| Power on the workload, SS | no limit; reported | 94.61 mW, 62.42 mW of it in the RAMs, an estimate since their models are abstract | sign-off power check, `runs/signoff_run.rst`, commit 55b3e9e |
| Static IR drop | 3% per rail | 2.33% on VDD, 1.97% on VSS | sign-off IR check, `runs/signoff_run.rst`, commit 55b3e9e |
| DRC | clean | 12,367 judged markers in 21 rules, in the 94 of 468 windows that the deck drew | sign-off DRC check, `runs/signoff_run.rst`, commit 55b3e9e |
| LVS (GDS traced to the database's nets) | clean | no open net, 2,658 shorts | sign-off LVS check, `runs/signoff_run.rst`, commit 55b3e9e |
| Slew and capacitance | the cells' limits (320 ps slew at SS) | 3,928 pins over 320 ps and 9 outputs over the capacitance limit at SS | sign-off electrical check, `runs/signoff_run.rst`, commit 55b3e9e |

The cell count is well over the estimate of 48,000 at either end of the accepted range of `TRACKER_ENTRIES`
(132,377 at 256). `runs/trial_synthesis.rst` gives the count by unit and the cause: the flip-flop count of the
tracker, the overflow table and the fresh-line store, and three cells for each stored bit in this kit. Neither
function nor storage was cut to reach the estimate, and 192 entries is the end of the range nearest to it. At 192
entries the tracker covers a round trip of 470 cycles at full rate, not 640.

The block is one flat level, so the sign-off timing is the flat timing.

## Open items

- Detailed routing stops after one round (`DETAILED_ROUTE_END_ITERATION = 0`). That round took 2 h 36 min at 12
  threads in the sign-off run and leaves 156,806 rule violations as the sign-off counts them, 108,024 of them shorts,
  so routing, DRC and LVS fail (`runs/signoff_run.rst`). The router's markers repeat with a regular period of 8 um,
  which suggests that later rounds would remove many of them; that was not tried, since a round takes most of a
  session and a new router run on a saved route starts again from its first round. The cause of
  the long round is the density: 61.4% placed utilization with every layer at full track count.
- Timing with extracted parasitics misses setup by 382.6 ps at SS (1,769 endpoints, TNS -165.72 ns; -94.4 ps at TT,
  -2.7 ps at FF) and hold by up to 76.3 ps in func. The flow runs no timing repair after global routing
  (`SKIP_INCREMENTAL_REPAIR = 1`, because on the routed pass its incremental global routing ran for over four hours),
  and there is no ECO stage on the routed database yet.
- Hold in shift mode missed by 329.7 ps at SS in the full run, mostly on the register port's crossings and the reset
  inputs, which the shift constraints timed as synchronous paths. Commit 69639bb skips those hold checks, as the func
  constraints do, and bounds the resets by one shift period; the sign-off's slack and constraint checks on the same
  routed design then leave in shift only the func-mode hold misses (`runs/signoff_run.rst`).
- The electrical check finds 3,928 pins over the 320 ps slew limit at SS (scan inputs, the clock gates' scan enables
  and logic inputs), 9 outputs over the capacitance limit and two scan ports with no input buffer.
- The clock tree misses its insertion and skew targets: 199 ps of skew at SS on the routed design and up to 621 ps of
  insertion, the latest sinks on gated clock leaf nets that the router left with shorts; the sign-off's port-register
  skew is 55.4 ps at SS against 50 ps, and the clock slew reaches 354.9 ps at TT against 60 ps.
- The detailed router's memory grows with its progress: it peaked at 47.7 GB and used swap on a 48 GB machine. The
  flow does not create the swap file.
- The scan order by clock group (065e068) cut hold buffers at the clock stage from 5,637 to 906 but made the scan
  wire 4.3 times longer, and global routing then needed three sets of rounds and 27 dropped clock rules to clear
  overflow (`runs/scan_groups.rst`).
- Global routing needs every layer at its full track count (`runs/global_route_trials.rst`); the placement
  density of the tracker band was not lowered.
- Decline-all traffic (review finding 4) runs at 2.493 lines per flit in the decline_all run, 2.493 to 2.547 over
  seeds 1 to 8, below the 3.0 that the store was meant to restore. The decline merger finishes at most one line in
  three cycles, because it asks for a line's header only after the previous line's beat 1 read and the header lane
  grants the request one cycle after its locator lookup. The specification states this rate and its cause (section
  Decline merger), since the base RTL is frozen. Merger changes tried on a branch reached 2.938 and were not taken, and
  a faster merger belongs in the final revision's RTL patch (run record Decline merger on the frozen RTL).
- The decline merger breaks the rule that beat 1 of a declined line follows on `fab_wr` in the cycle after beat 0 is
  accepted (Shkhara-SFB interface, Fabric write channel). The testbench counts the late lines without failing: 57 of
  1,100 in decline_all, 42 of 184 in random, 87 of 204 in reset_reg, up to 6 cycles late. The sign-off goal of 0 on
  `bench_max_wr_beat_gaps` fails with 87 and is listed in `signoff/pending`.
- The sign-off mutant check leaves three survivors that change nothing at the ports, by the reasons in `tb/README.md`
  (not proved).
- The final drop (latency-critical class) is specified, with its reference model and a Murphi model, but its RTL
  and testbench are not written and it is not built.

## Building and testing

You need the tools that this machine carries: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and `jq`. `make model` also needs
`rumur` (`apt-get install rumur`). `build/` may be a link to a folder outside the checkout. Detailed routing of
the full design peaked at 47.7 GB in its first round, which took 2 h 36 min at 12 threads (`runs/signoff_run.rst`),
so on a 48 GB machine add swap before `make route` or `make signoff`, for example:

    fallocate -l 64G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and mutants
(`signoff run signoff/shkhara_sfb.toml --only lock,design,bench,coverage,mutants`), the flow through global
placement, the early sign-off run on the placed database, the floorplan and scan-target check, and that check on a
bad floorplan, which must fail. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow, stage by stage, in `build/shkhara_sfb` |
| `make signoff` | the flow to GDS from a clean checkout, the full sign-off run and the own checks, and where each result is |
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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
