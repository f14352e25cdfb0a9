// Shkhara-SFB reference model, final revision

package sfb_ref_final_pkg;

  import sfb_ref_pkg::*;

  localparam int CLASS_BASE = 0;
  localparam int CLASS_CRITICAL = 1;

  localparam int BASE_LIMIT_RESET = 16;
  localparam int CRITICAL_LIMIT_RESET = 8;
  localparam int SHARE_TURN = 3;

  // Counters of the critical class, in register order from CRITICAL_ACCEPTED
  localparam int COUNT_CRITICAL_ACCEPTED = 0;
  localparam int COUNT_CRITICAL_ISSUED = 1;
  localparam int CRITICAL_COUNTERS = 2;

  // Pipeline offsets, in cycles from the first accepted beat at fab_req. A fresh line is in its
  // ready queue for the issue decision of c4 at the earliest, and an issue in cycle i has its
  // header on d2d_tx_data in i + 2 at the earliest. A return at the pin in cycle n counts from the
  // decision of n + 1.
  localparam int READY_OFFSET = 4;
  localparam int HEADER_OFFSET = 2;

  typedef struct {
    longint cycle;
    longint total;
  } credit_mark_t;

  class sfb_ref_final extends sfb_ref;

    bit     line_class[$];
    int     limit[2][16];
    longint sent[2][16];
    longint lost[2][16];
    credit_mark_t returns[2][16][$];
    bit     started = 1'b0;
    longint start_cycle = 0;

    // Range of each target's share count that the headers seen so far allow, and the earliest
    // cycle of the target's last issue
    bit     share_check[16];
    longint issue_low[16];
    int     share_low[16];
    int     share_high[16];

    longint critical_count[CRITICAL_COUNTERS];

    function new();
      super.new();
      reset_classes();
    endfunction

    function void reset_classes();
      line_class.delete();
      foreach (lines[i]) begin
        line_class.push_back(1'b0);
      end
      for (int t = 0; t < 16; t++) begin
        limit[CLASS_BASE][t] = BASE_LIMIT_RESET;
        limit[CLASS_CRITICAL][t] = CRITICAL_LIMIT_RESET;
        share_check[t] = 1'b0;
        share_low[t] = 0;
        share_high[t] = 0;
        issue_low[t] = 0;
        for (int k = 0; k < 2; k++) begin
          sent[k][t] = 0;
          lost[k][t] = 0;
          returns[k][t].delete();
        end
      end
      for (int i = 0; i < CRITICAL_COUNTERS; i++) begin
        critical_count[i] = 0;
      end
      started = 1'b0;
    endfunction

    function string class_name(int line_class_value);
      return line_class_value == CLASS_CRITICAL ? "critical" : "base";
    endfunction

    // Mirror a credit limit write, which the bridge ignores after START
    function void set_limit(int line_class_value, int target, int value);
      if (!started) begin
        limit[line_class_value][target] = value & 8'hff;
      end
    endfunction

    function void start(longint cycle);
      now = cycle;
      started = 1'b1;
      start_cycle = cycle;
      for (int t = 0; t < 16; t++) begin
        for (int k = 0; k < 2; k++) begin
          sent[k][t] = 0;
          lost[k][t] = 0;
          returns[k][t].delete();
        end
      end
    endfunction

    // Record a credit return at the pin. The testbench passes the credits that the clamp at the
    // limit discards, because only it knows that a pool was full.
    function void credit_return(int target, int line_class_value, int amount, int clamped,
                                longint cycle);
      credit_mark_t mark;
      now = cycle;
      if (!started || amount == 0) begin
        return;
      end
      mark.cycle = cycle;
      mark.total = amount;
      if (returns[line_class_value][target].size() > 0) begin
        mark.total += returns[line_class_value][target][$].total;
      end
      returns[line_class_value][target].push_back(mark);
      if (clamped > 0) begin
        lost[line_class_value][target] += clamped;
        credit_overflow();
      end
    endfunction

    // Credits of a pool returned at the pin up to a cycle
    function longint returned_by(int line_class_value, int target, longint cycle);
      for (int i = returns[line_class_value][target].size() - 1; i >= 0; i--) begin
        if (returns[line_class_value][target][i].cycle <= cycle) begin
          return returns[line_class_value][target][i].total;
        end
      end
      return 0;
    endfunction

    // A pool surely has a credit for an issue in or after a cycle
    function bit credit_sure(int line_class_value, int target, longint issue_cycle);
      return sent[line_class_value][target] < limit[line_class_value][target] +
             returned_by(line_class_value, target, issue_cycle - 1) - lost[line_class_value][target];
    endfunction

    // A pool surely has no credit for an issue in or before a cycle
    function bit credit_none(int line_class_value, int target, longint issue_cycle);
      return sent[line_class_value][target] >= limit[line_class_value][target] +
             returned_by(line_class_value, target, issue_cycle - 1) - lost[line_class_value][target];
    endfunction

    // A line of a class surely sits in the ready queue of its target when the line "id" issues,
    // in or after cycle "earliest". A line with no older write to its address is ready no later
    // than a line accepted after it, and from c4 of its own acceptance on unless a full tag set
    // has held a lookup.
    function bit ready_sure(int line_class_value, int target, int id, longint earliest);
      foreach (lines[i]) begin
        if (i != id && lines[i].state == LINE_WAITING && line_class[i] == line_class_value &&
            lines[i].target == target && lines[i].older < 0 && lines[i].epoch == epoch &&
            (lines[i].accept_cycle < lines[id].accept_cycle ||
             (stalled_set < 0 && lines[i].accept_cycle + READY_OFFSET <= earliest))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // No line of a class can sit in the ready queue of its target for an issue in or before a cycle
    function bit ready_none(int line_class_value, int target, int id, longint issue_cycle);
      foreach (lines[i]) begin
        if (i != id && lines[i].state == LINE_WAITING && line_class[i] == line_class_value &&
            lines[i].target == target && lines[i].epoch == epoch &&
            lines[i].accept_cycle + READY_OFFSET <= issue_cycle &&
            oldest_live(lines[i].addr) == i) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Record a line whose first beat was accepted, with its class
    function int accept_line(logic [41:0] addr, logic [3:0] target, bit line_class_value,
                             logic [511:0] data, int tag, int policy, longint cycle);
      int id;
      id = accept(addr, target, data, tag, policy, cycle);
      line_class.push_back(line_class_value);
      if (line_class_value) begin
        critical_count[COUNT_CRITICAL_ACCEPTED]++;
      end
      return id;
    endfunction

    // Check a line header of the final revision, its class, its pool and the base share
    function int header_line(logic [41:0] addr, logic [3:0] target, int entry, bit header_class,
                             bit reissue, longint cycle);
      int  id;
      int  k;
      longint earliest;
      longint latest;
      bit  other_sure;
      bit  other_none;

      // Match the line as the base revision does, with the class checked here
      id = header(addr, target, entry, 1'b0, reissue, cycle);
      if (id < 0) begin
        return id;
      end
      k = line_class[id];
      if (header_class != k) begin
        fail($sformatf("%s of class %s sent with class %s", describe(id), class_name(k),
                       class_name(header_class)));
      end

      // Check the line's own pool
      if (!started) begin
        fail($sformatf("%s sent before START", describe(id)));
      end
      sent[k][target]++;
      if (sent[k][target] > limit[k][target] + returned_by(k, target, cycle - HEADER_OFFSET - 1) -
                            lost[k][target]) begin
        fail($sformatf("%s is send %0d of class %s to target %0d, past limit %0d and %0d returns",
                       describe(id), sent[k][target], class_name(k), target, limit[k][target],
                       returned_by(k, target, cycle - HEADER_OFFSET - 1) - lost[k][target]));
      end
      if (k == CLASS_CRITICAL) begin
        critical_count[COUNT_CRITICAL_ISSUED]++;
      end

      // Bound the issue cycle by START, the line's acceptance and its header. Where the share is
      // checked, headers to the target come in issue order, so the last issue bounds it too.
      earliest = lines[id].accept_cycle + READY_OFFSET;
      if (earliest <= start_cycle) begin
        earliest = start_cycle + 1;
      end
      if (share_check[target] && earliest <= issue_low[target]) begin
        earliest = issue_low[target] + 1;
      end
      issue_low[target] = earliest;
      latest = cycle - HEADER_OFFSET;

      // Follow the share count of the target, in which a reissue counts as an issue of its class.
      // The credit of the issuing line is already counted, and the other pool's count is as it
      // stood before this issue.
      if (k == CLASS_CRITICAL) begin
        other_sure = ready_sure(CLASS_BASE, target, id, earliest) && credit_sure(CLASS_BASE, target, earliest);
        other_none = ready_none(CLASS_BASE, target, id, latest) || credit_none(CLASS_BASE, target, latest);
        if (other_sure) begin
          if (share_check[target] && share_low[target] >= SHARE_TURN) begin
            fail($sformatf("%s issued on the base turn of target %0d while a base line could issue",
                           describe(id), target));
          end
          share_low[target] = share_low[target] < SHARE_TURN ? share_low[target] + 1 : SHARE_TURN;
          share_high[target] = (share_high[target] < SHARE_TURN ? share_high[target] : SHARE_TURN - 1) + 1;
        end else if (!other_none) begin
          share_high[target] = share_high[target] < SHARE_TURN ? share_high[target] + 1 : SHARE_TURN;
        end
      end else begin
        // A base reissue comes oldest first from the retry head and may go ahead of critical lines
        other_sure = !reissue && ready_sure(CLASS_CRITICAL, target, id, earliest) &&
                     credit_sure(CLASS_CRITICAL, target, earliest);
        if (share_check[target] && other_sure && share_high[target] < SHARE_TURN) begin
          fail($sformatf("%s issued ahead of a critical line to target %0d with the share count at most %0d",
                         describe(id), target, share_high[target]));
        end
        share_low[target] = 0;
        share_high[target] = 0;
      end
      return id;
    endfunction

    // Check the share of a target from its next base issue on, or from now when the count is known
    function void check_share(int target, bit enable, bit count_known = 1'b0);
      share_check[target] = enable;
      if (enable && !count_known) begin
        share_low[target] = 0;
        share_high[target] = SHARE_TURN;
      end
    endfunction

    // Check a critical-class counter read against the model
    function void check_critical_counter(int index, string name, logic [31:0] value);
      if (value !== 32'(critical_count[index])) begin
        fail($sformatf("%s reads %0d, expected %0d", name, value, critical_count[index]));
      end
    endfunction

    function void clear_critical(int index);
      critical_count[index] = 0;
    endfunction

    // Drop every live line of both classes on a link restart
    function void restart_classes(longint cycle);
      restart(cycle);
      for (int t = 0; t < 16; t++) begin
        limit[CLASS_BASE][t] = BASE_LIMIT_RESET;
        limit[CLASS_CRITICAL][t] = CRITICAL_LIMIT_RESET;
        share_low[t] = 0;
        share_high[t] = 0;
        issue_low[t] = 0;
        for (int k = 0; k < 2; k++) begin
          sent[k][t] = 0;
          lost[k][t] = 0;
          returns[k][t].delete();
        end
      end
      for (int i = 0; i < CRITICAL_COUNTERS; i++) begin
        critical_count[i] = 0;
      end
      started = 1'b0;
    endfunction

  endclass

endpackage
