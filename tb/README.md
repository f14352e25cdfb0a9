# Shkhara-SFB testbench

The testbench `sfb_tb` drives every port of `shkhara_sfb` and checks what it sees against the reference model
`sfb_ref` in `model/`. The model follows each accepted line through its sends, answers and retirement, and checks
every flit header, data beat, fabric write and counter read. The far die, the fabric write port and the adapter
are models inside the testbench, with their answers, credit returns and ready signals set by each run. A run ends
with `BENCH PASS` when the model found no error and every line has drained.

Every run fails a declined line whose beat 1 on `fab_wr` is not presented in the cycle after beat 0 is accepted
(Shkhara-SFB interface, Fabric write channel). It also counts these lines and prints the count as
`FIGURE wr_beat_gaps N`, and the sign-off goal on `bench_max_wr_beat_gaps` takes the largest count over the runs.

You choose a run with `+test=NAME` and `+seed=N`. The twelve runs that sign-off uses are listed in `design.json`,
and the sign-off command builds and runs them all:

    signoff run signoff/shkhara_sfb.toml --only bench --out build/so_bench

| Run | What it covers |
|---|---|
| `workload` | sustained traffic at the round trip that the tracker covers, the `lines_per_flit` figure and the power activity |
| `latency` | lone lines on an idle bridge and behind lines with no credit, the `idle_latency_cycles` figure |
| `ordering` | writes to one line and one set, with retirements swept across the lookup |
| `retry` | oldest-first reissue, the sequence window and wrap, and the retry limits |
| `decline_all` | every line declined, with fabric backpressure, then at full rate with every limit at 255 and START at six moments after QUIET_DONE, each after a core reset, failing below 3.0 lines per flit at any moment (`FIGURE decline_lines_per_flit`, the lowest) |
| `credits` | credit reuse, exact counts, clamping, class 1 returns, store eviction and fetch back, issues into a stalled adapter, a credit returned to a line in the fresh-line store amid a full-rate stream to a target without credit (header in n + 3, 16 cases), then after a core reset six credits a target returned in batches of six up to 300 cycles late, with mixed answers, so that declined lines meet flits read back from the line RAMs, and last eight rounds of 24 lines to four targets without credit whose credits return while the last eight lines arrive, so that the evicted lines are fetched one a cycle and queue for the beat 1 line RAMs behind the stream's writes, with the return one cycle later each round (all 24 lines delivered in every round) |
| `regs` | register reset values, fields, counters and the handshake |
| `reset_core` | a core reset alone in mid-traffic |
| `reset_reg` | a register-port reset alone in mid-traffic, and across held reads of PARAMS and LINES_ACCEPTED after the core has taken them, with the pin's fall swept over the access: every acknowledged read carries the register's value, and a later write's acknowledge the last read |
| `random` | mixed answers, small credit limits and backpressure on every port, then after a core reset with every limit at 255 and full-rate traffic: every line declined at a 100-cycle round trip with short pauses in the source, three lines in ten declined, and answers 135 to 335 and 40 to 470 cycles after the header. While a declined line waits, at most `TRACKER_ENTRIES` + 7 other lines may be written to the fabric, and the last three phases must carry 3.0 lines per eight cycles |
| `protocol` | the counterexamples of the protocol models, driven at the pins |
| `hotline` | one line written far more often than once a round trip |

## Mutants that no test can catch

The sign-off mutant check draws its mutants from the RTL. Three of the survivors of its default draw change
nothing at the ports, so no test is written for them. Each is proved equal to the RTL instead, and you run the
proofs with:

    make mutant-proofs

The target prints one line per mutant with PROVED, FAILED or UNDECIDED and fails unless all three are proved.
It runs outside CI, one proof at a time. Its run on the current RTL took 1,142 s in all, with 5.0 GB of memory
at most, and the times below come from that run. A time covers the miter build in Yosys and the run of yosys-abc.
`PROOF_SECONDS` (600 s by default) limits PDR, and yosys-abc as a whole is stopped 60 s later. Note that the
ingress miters spend most of that run in latch correspondence (448 to 512 s here), not in PDR.

| Mutant | Change | Unit | Compared at the unit's outputs | Result | Time |
|---|---|---|---|---|---|
| 6 | the enable of the group 0 read data register in `sfb_line_buffer` held at 1 | `sfb_line_buffer` | every output in every cycle, except `rd_p0_data` and `rd_d0_data`, which are compared while `rd_p0_data_v` or `rd_d0_data_v` is high | PROVED | 274 s |
| 19 | the load condition of `alloc_target` in `sfb_ingress` inverted | `sfb_ingress` | every output in every cycle, except `alloc_target`, which is compared while `alloc_v` is high | PROVED | 645 s |
| 104 | the chip enable of line RAM 3 held at 1 | `sfb_line_buffer` | every output in every cycle | PROVED | 223 s |

### How the proof works

`tests/mutants/prove.sh` writes the mutated unit with `tests/mutants/mutate.sh`, which changes the mutant's line in a copy
of the unit's RTL in the build folder. It finds the line by its whole text, stops unless the text occurs exactly
once, and prints the line number, which you compare with the line that the draw names in `mutants.csv`. For 19
it also requires the `alloc_target` load to sit directly under `if (alloc_load) begin` and prints that line.
Yosys reads the unit and its mutant with their RAM models from `tb/models`, joins them in the miter of
`tests/mutants/` (both copies get the same inputs), maps the RAMs to flops and writes the miter as an AIGER file.
Yosys-abc then merges the flops that are equal in both copies by latch correspondence (`lcorr`) and runs PDR on
what remains. PDR either finds an inductive invariant under which the miter's `differ` output never rises, which
is a full proof for every cycle and every input sequence, or a trace in which it rises.

Note the following conditions of the proofs:

- Every flop and RAM bit of both copies starts at 0. The reset is a free input, so resets at any time, mid-traffic
  ones too, are covered. A power-up state that cannot be reached from all zeros is not covered.
- `scan_en` is held at 0, as in the `func` mode. The proofs say nothing about the `shift` mode.
- Each clock gate is modelled as a clock enable on the flops that it clocks (`tests/mutants/ungate.awk`), which
  is what the latch-based gate does when its enable settles while `clk` is low.
- Every other input of the unit is free, so the proof does not rest on the rest of the block behaving well.

`make mutant-proofs-fault` runs the same flow on two mutants that do change an output, and fails unless both are
found. Its run on the current RTL took 974 s in all.

| Mutant | Change | Result | Cycle found | Time |
|---|---|---|---|---|
| fault6 | the group 0 data register enable held at `read_p[0]` alone, so a decline read returns stale data | FAILED | 3 | 341 s |
| fault19 | `alloc_target` loaded from `fab_req_target` instead of the line's record, so an allocation carries whatever target is on the port in its load cycle | FAILED | 5 | 633 s |

### Why equality at the unit's outputs is enough

Mutant 104 changes no output of `sfb_line_buffer` in any cycle, so the rest of the block sees exactly the same
inputs and the ports cannot differ.

For mutant 6, the group 0 data bus can differ only in cycles in which neither valid is high. The packer loads
`rd_p0_data` into a store slot or its hold register only when `rd0_arrive` is high, which needs
`rd_p0_data_v`. A slot that is written for a fresh line (`fresh_alloc`) takes `fresh_data` instead, because
`fresh_alloc` is set only with `fresh_first_write`. The decline merger loads `rd_d0_data` only under `slot_load`,
which needs `rd_d0_data_v`. No other logic reads the bus.

For mutant 19, `alloc_target` can differ only while `alloc_v` is low. The scheduler reads it in two places, the
per-entry `line_target` registers, whose clock gates open on `alloc_select`, and the enqueue choice under
`alloc_ready`. Both need `alloc_v`.

Mutant 20, in the eviction choice of the packer's fresh-line store, makes a fresh line take two slots when an
issue from a full store meets its arrival. The second slot never receives its last beat, so it stays locked and
the store loses a slot for good. The `credits` run makes that meeting, sweeping the credit return that releases
the issue across the arrival, and then stalls the adapter. With a slot lost, six lines issue instead of seven,
and the credit count that it reads back is one too high.

Mutant 11 encodes slot 5 as slot 4 where the packer picks the oldest line waiting for its read port of the beat 1
line RAMs. The read then fills slot 4, and slot 5 keeps asking for it, so its line and the fetches behind it never
complete. The port serves its oldest waiting line only when fetches queue for it, which needs a burst of issues of
evicted lines while the line RAMs of beat 1 are being written. The `credits` run ends with eight such bursts. With
the mutant on (the sign-off's mutant build, `+signoff_mutant=11`), the earlier phases pass, and in round 0 a line
carries another line's beat 1 and only 18 of the 24 lines are delivered.

### Final revision

The final revision's mutants come from a draw of its own patched RTL, so their numbers differ from the base
revision's. In the draw of the sources rebased on the mended units (sign-off mutant check of
`signoff/shkhara_sfb_final.toml`, 28 of 30 and 19 of 20 caught, 493 s at 4 jobs) its survivors are 6, 17 and 105,
and each is the base revision's proved mutant of the same line (6, 19 and 104) on a unit that the patch leaves
unchanged (`sfb_line_buffer`) or extends (`sfb_ingress`): line 109 and line 67 of `sfb_line_buffer.v`, and the
condition on line 853 of the patched `sfb_ingress.v`. The draw before the rebase numbered the ingress mutant 16.
You prove them on the patched units with:

    make final-sources
    make mutant-proofs-final

The target runs `tests/mutants/prove.sh` on `build/final/src` in place of the checkout's `rtl/` and
`tb/models/`, one proof at a time, and fails unless all three are proved. The ingress miter also compares
`ev_critical_accept`, the one output that the patch adds to `sfb_ingress`, in every cycle. The run on the rebased
patched sources took 691 s in all.

| Mutant | Change | Unit | Compared at the unit's outputs | Result | Time |
|---|---|---|---|---|---|
| 6 | the enable of the group 0 read data register in `sfb_line_buffer` held at 1 | `sfb_line_buffer` | as for the base revision's mutant 6 | PROVED | 175 s |
| 17 | the load condition of `alloc_target` in `sfb_ingress` inverted | `sfb_ingress` | every output in every cycle, except `alloc_target`, which is compared while `alloc_v` is high | PROVED | 403 s |
| 105 | the chip enable of line RAM 3 held at 1 | `sfb_line_buffer` | every output in every cycle | PROVED | 113 s |

`make mutant-proofs-final-fault` runs the same flow on the patched ingress with `alloc_target` loaded from
`fab_req_target` (`finalfault17`), and it found the difference in cycle 5 (405 s). The argument for mutant 17 is
the one given for mutant 19 above, because the patched scheduler still reads `alloc_target` only in the
`line_target` registers, whose clock gates open on `alloc_select`, and in the enqueue choice under `alloc_ready`.
Both need `alloc_v`.

Mutant 98 of the base and final draws holds the packer's issue match of one slot at 0, so a line issued from
that slot is fetched from the line RAMs as if it had been evicted. On an idle bridge the fetch is as fast as the
store, and under sustained load most lines are fetched anyway, so the `workload` and `hotline` runs do not catch
it. The `credits` run does. It returns a credit in cycle n to a line that waits in the fresh-line store while a
full-rate stream of lines to a target without credit writes the line RAMs, with n swept over four cycles four
times, so that the waiting line meets every slot, and requires the header in n + 3. With the mutant on (the
sign-off's mutant build, `+signoff_mutant=98`), the header came five cycles late in one of the 16 cases. The
`credits_final` run of the final revision runs the same case first and repeats it for each class.

## Runs of the final revision

The final revision's testbench is a patch to this one (`eco/tb.patch`, written by `make final-tb-patch`), and its
twelve runs are listed in `eco/final_runs.txt`. It compiles `model/sfb_ref_final.sv` after `model/sfb_ref.sv` and checks against the class `sfb_ref_final`,
which extends the base model. The testbench calls it as follows:

| Event at the pins | Call |
|---|---|
| first beat of a line accepted | `accept_line` with the sampled `fab_req_class` |
| line header in beat 0 | `header_line` with bit 55 and the reissue bit |
| credit field of a `d2d_rx` beat | `credit_return` with its class bit and the credits that the clamp discards |
| CREDIT_LIMIT or CRITICAL_LIMIT write | `set_limit`, ignored by the model after START as by the bridge |
| START written | `start` |
| core reset | `restart_classes` |
| CRITICAL_ACCEPTED or CRITICAL_ISSUED read | `check_critical_counter` |

Responses, data beats, fabric writes and the base counters use the base model's calls. The model checks each
header's class against the line's, each pool's sends against its limit and its returns, and the share count of a
target. A critical reissue is judged like a critical first send, and a base reissue clears the count without being
judged, because the retry head keeps its oldest-first order. It judges an issue against the share only where the pins show whether the other class could issue: a line
of that class accepted earlier with no older write, or accepted at least four cycles before the earliest possible
issue while no tag set has been full, with the pool's credit returned before that issue. The exact share is checked only on targets for which
the run calls `check_share`, because it needs the headers to that target in issue order. A run gets that order by
sending every line to the target through a header read, with at least 16 later lines to a target without credit
so that none of them is in the fresh-line store or among the recent addresses. `make model-ref-check` builds the
model with a small set of good and bad header sequences and requires each bad one to be reported.

Every base run is also run on the final revision, with all traffic in the base class, and must pass unchanged,
except that the `credits` run checks class 1 returns and requests as the final revision takes them.

| Run | What it covers | Pass condition |
|---|---|---|
| `latency` | lone lines of each class on an idle bridge, a critical line to a target whose base lines wait for base credit with its share count at 3, and a base line while critical lines wait for critical credit, each under the conditions of the interface document's section Latency and throughput, with held returns released after c3 | `FIGURE idle_latency_cycles` printed for each class, at most 7 |
| `workload_mixed` | sustained traffic with one line in four critical, spread over all targets, both pools funded, at the covered round trip | `FIGURE lines_per_flit` of 3.0 |
| `share` | a steady critical stream to one target with base lines queued and both pools funded, then base credits held at zero, then one base return | first sends to the target run critical, critical, critical, base exactly. With no base credit, critical lines go on at their credit rate and the share count holds. After the return the base line goes after 3 - count critical issues, so no base turn is lost. Then critical lines retried once each: their reissues count as critical issues, a critical retry head gives way to the base line on its turn, and a base reissue clears the count |
| `share_no_base_credit` | a critical stream to a target whose base pool is zero, with other targets running | critical lines issue at the rate of their returns, base lines to the target wait, other targets are not held |
| `credits_final` | a credit of each pool returned in cycle n, also to a line held in the fresh-line store while a full-rate stream of lines to a target without credit writes the line RAMs (return swept over four cycles, both classes), back-to-back issues to one target in both pools, clamping in each pool, returns of one class with only lines of the other class waiting | a header that uses the return in n+3 (issue decision n+1), exactly one line of each class on one credit in each pool, CREDIT_COUNT and CRITICAL_COUNT read back exact, CREDIT_OVERFLOWS counts clamps of both pools |
| `ordering_classes` | writes of both classes to one line in both orders, with the older write retried, declined and acknowledged, and the retirement swept across the later write's lookup as in `ordering` | each line delivered once, in acceptance order whatever its class, and every entry free at the end |
| `retry_classes` | retried lines of both classes interleaved by age, a critical line taken to the retry limit and declined, and a reissue meeting a critical first send | reissues oldest first across classes, each with its class bit and a credit from its own pool, the declined critical line written to the fabric before a later write to it is sent |
| `regs_final` | CRITICAL_LIMIT and CRITICAL_COUNT reset values and fields, the freeze at START, ID, CRITICAL_ACCEPTED and CRITICAL_ISSUED | ID reads 0x5FB00200, CRITICAL_LIMIT resets to 8 and ignores writes after START |
| `reset_core_classes` | `rst_n` alone with lines of both classes in flight and a far die that keeps answering, then a `fab_req` line and a register access in the first cycle after release | no new line retires on an old answer, no count passes its limit in either pool, returns of both classes are discarded until START, critical limits read 8 again, the fabric sees only whole writes |
| `reset_reg_classes` | `reg_rst_n` alone with lines of both classes in flight, then a register access in the first `reg_clk` cycle after release | traffic of both classes, both pools and the share counts untouched, the access served |
| `protocol_classes` | the counterexamples of the class model below, driven at the pins | each case as stated |

The planted faults of `sfb_classes` gave these counterexamples, and each is a directed case of `protocol_classes`.

| Fault | Counterexample | Case at the pins |
|---|---|---|
| 1 | base line B1 issued and acknowledged with its credit held back, base line B2 to the same target waiting without base credit, then critical lines issued one at a time, each acknowledged with its credit | every critical line issues at its credit rate. B2 neither advances nor takes the base turn, and it waits for a base return |
| 2 | a base write waits behind a critical write to its line while critical lines issue, then is released | the share count does not advance while the base write waits, and after its release it issues after three critical issues |
| 3 | a critical issue, then a base issue while the critical pool is empty, then critical lines return | the base issue clears the share count, so three critical issues come before the next base issue |
| 4 | a critical line retried and reissued with credit in both pools | the reissue takes a critical credit, and CREDIT_COUNT is unchanged |
| 5 | a critical write behind a base write to its line, released when the base write is acknowledged | the released line carries class 1 and takes a critical credit |
| 6 | a critical write behind an unanswered base write to its line | the critical write is not sent until the base write retires |
| 7 | a base line and a younger critical line both retried | the base line is reissued first |
| 8 | a critical return to a target whose base pool is empty, with base lines waiting | CRITICAL_COUNT rises, CREDIT_COUNT does not, and no base line is sent on it |
| 9 | a base line ready with base credit, two critical first sends, one of them retried and reissued | the reissue takes the third critical turn, so the base line issues next |
| 10 | a base line ready with base credit, three critical first sends, the third retried | the base line issues ahead of the critical reissue, which follows it |
| 11 | base line B1 issued and retried, base line B2 ready, a critical issue, then B1's reissue | the reissue clears the share count, so three critical issues come before B2 |
