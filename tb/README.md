# Shkhara-SFB testbench

The testbench `sfb_tb` drives every port of `shkhara_sfb` and checks what it sees against the reference model
`sfb_ref` in `model/`. The model follows each accepted line through its sends, answers and retirement, and checks
every flit header, data beat, fabric write and counter read. The far die, the fabric write port and the adapter
are models inside the testbench, with their answers, credit returns and ready signals set by each run. A run ends
with `BENCH PASS` when the model found no error and every line has drained.

Every run also counts the declined lines whose beat 1 on `fab_wr` is not presented in the cycle after beat 0 is
accepted (Shkhara-SFB interface, Fabric write channel) and prints the count as `FIGURE wr_beat_gaps N`. The count
does not fail the run, because the base revision's decline merger breaks that rule and a failing run would stop the
sign-off's gate-level and mutant checks. The sign-off goal on `bench_max_wr_beat_gaps`, the largest count over the
runs, carries the miss instead, and `signoff/pending` lists it.

You choose a run with `+test=NAME` and `+seed=N`. The twelve runs that sign-off uses are listed in `design.json`,
and the sign-off command builds and runs them all:

    signoff run signoff/shkhara_sfb.toml --only bench --out build/so_bench

| Run | What it covers |
|---|---|
| `workload` | sustained traffic at the round trip that the tracker covers, the `lines_per_flit` figure and the power activity |
| `latency` | lone lines on an idle bridge and behind lines with no credit, the `idle_latency_cycles` figure |
| `ordering` | writes to one line and one set, with retirements swept across the lookup |
| `retry` | oldest-first reissue, the sequence window and wrap, and the retry limits |
| `decline_all` | every line declined, with fabric backpressure |
| `credits` | credit reuse, exact counts, clamping, class 1 returns, store eviction and fetch back, issues into a stalled adapter |
| `regs` | register reset values, fields, counters and the handshake |
| `reset_core` | a core reset alone in mid-traffic |
| `reset_reg` | a register-port reset alone in mid-traffic |
| `random` | mixed answers, small credit limits and backpressure on every port |
| `protocol` | the counterexamples of the protocol models, driven at the pins |
| `hotline` | one line written far more often than once a round trip |

## Mutants that no test can catch

The sign-off mutant check draws its mutants from the RTL. Three of the survivors of its default draw change
nothing at the ports, so no test is written for them. Each was applied by hand to a copy of the RTL and all twelve
runs passed on it.

| Mutant | Change | Why the ports cannot see it |
|---|---|---|
| 6 | the enable of the group 0 read data register in `sfb_line_buffer` held at 1 | In the RAM model, a line RAM output changes only at the edge that ends a read and holds through writes. The register, one cycle behind it, therefore loads the same value whether it is clocked every cycle or only after a read, so only the clock gate's power changes. |
| 18 | the load condition of `alloc_target` in `sfb_ingress` inverted | The scheduler reads `alloc_target` only with `alloc_v`. The allocation cycle is a compare or wait cycle of the lookup, which never directly follows the acceptance of a first beat, so the target captured with that beat has not changed in the cycle before. The inverted register loads it there and holds it through the allocation cycle. |
| 104 | the chip enable of line RAM 3 held at 1 | The RAM reads in idle cycles too. The read data register loads the RAM output only in the cycle after an accepted read, before an idle read can change it, and writes are unchanged, so only the RAM's power changes. |

Mutant 19, in the eviction choice of the packer's fresh-line store, makes a fresh line take two slots when an
issue from a full store meets its arrival. The second slot never receives its last beat, so it stays locked and
the store loses a slot for good. The `credits` run makes that meeting, sweeping the credit return that releases
the issue across the arrival, and then stalls the adapter. With a slot lost, six lines issue instead of seven,
and the credit count that it reads back is one too high.
