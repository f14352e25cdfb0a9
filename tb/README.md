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
nothing at the ports, so no test is written for them. Each is proved equal to the RTL instead, and you run the
proofs with:

    make mutant-proofs

The target prints one line per mutant with PROVED, FAILED or UNDECIDED and fails unless all three are proved.
It runs outside CI, one proof at a time. Its run on the `mutants` build took 1,074 s in all, with 4.96 GB of
memory at most, and the times below come from that run.

| Mutant | Change | Unit | Compared at the unit's outputs | Result | Time |
|---|---|---|---|---|---|
| 6 | the enable of the group 0 read data register in `sfb_line_buffer` held at 1 | `sfb_line_buffer` | every output in every cycle, except `rd_p0_data` and `rd_d0_data`, which are compared while `rd_p0_data_v` or `rd_d0_data_v` is high | PROVED | 268 s |
| 18 | the load condition of `alloc_target` in `sfb_ingress` inverted | `sfb_ingress` | every output in every cycle, except `alloc_target`, which is compared while `alloc_v` is high | PROVED | 587 s |
| 104 | the chip enable of line RAM 3 held at 1 | `sfb_line_buffer` | every output in every cycle | PROVED | 218 s |

### How the proof works

`tests/mutants/prove.sh` writes the mutated unit with `tests/mutants/mutate.sh`, which changes the mutant's line in a copy
of the unit's RTL in the build folder. Yosys reads the unit and its mutant with their RAM models from
`tb/models`, joins them in the miter of `tests/mutants/` (both copies get the same inputs), maps the RAMs to flops
and writes the miter as an AIGER file. Yosys-abc then merges the flops that are equal in both copies by latch
correspondence (`lcorr`) and runs PDR on what remains. PDR either finds an inductive invariant under which the
miter's `differ` output never rises, which is a full proof for every cycle and every input sequence, or a trace
in which it rises.

Note the following conditions of the proofs:

- Every flop and RAM bit of both copies starts at 0. The reset is a free input, so resets at any time, mid-traffic
  ones too, are covered. A power-up state that cannot be reached from all zeros is not covered.
- `scan_en` is held at 0, as in the `func` mode. The proofs say nothing about the `shift` mode.
- Each clock gate is modelled as a clock enable on the flops that it clocks (`tests/mutants/ungate.awk`), which
  is what the latch-based gate does when its enable settles while `clk` is low.
- Every other input of the unit is free, so the proof does not rest on the rest of the block behaving well.

`make mutant-proofs-fault` runs the same flow on two mutants that do change an output, and fails unless both are
found. One holds the group 0 data register enable at `read_p[0]` alone, so a decline read returns stale data. The
other loads `alloc_target` from `fab_req_target` instead of the line's record, so an allocation carries whatever
target is on the port in its load cycle.

In the run of both targets on the `mutants` build, the fault target found the first mutant in cycle 3 (289 s)
and the second in cycle 6 (627 s).

### Why equality at the unit's outputs is enough

Mutant 104 changes no output of `sfb_line_buffer` in any cycle, so the rest of the block sees exactly the same
inputs and the ports cannot differ.

For mutant 6, the group 0 data bus can differ only in cycles in which neither valid is high. The packer loads
`rd_p0_data` into a store slot or its hold register only when `rd0_arrive` is high, which needs
`rd_p0_data_v`. A slot that is written for a fresh line (`fresh_alloc`) takes `fresh_data` instead, because
`fresh_alloc` is set only with `fresh_first_write`. The decline merger loads `rd_d0_data` only under `slot_load`,
which needs `rd_d0_data_v`. No other logic reads the bus.

For mutant 18, `alloc_target` can differ only while `alloc_v` is low. The scheduler reads it in two places, the
per-entry `line_target` registers, whose clock gates open on `alloc_select`, and the enqueue choice under
`alloc_ready`. Both need `alloc_v`.

Mutant 19, in the eviction choice of the packer's fresh-line store, makes a fresh line take two slots when an
issue from a full store meets its arrival. The second slot never receives its last beat, so it stays locked and
the store loses a slot for good. The `credits` run makes that meeting, sweeping the credit return that releases
the issue across the arrival, and then stalls the adapter. With a slot lost, six lines issue instead of seven,
and the credit count that it reads back is one too high.
