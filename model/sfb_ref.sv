// Shkhara-SFB reference model

package sfb_ref_pkg;

  typedef enum int {
    LINE_WAITING,
    LINE_SENT,
    LINE_RETRY,
    LINE_DECLINED,
    LINE_DONE,
    LINE_LOST
  } line_state_e;

  // Receive response codes
  localparam int CODE_ACK = 1;
  localparam int CODE_RETRY = 2;
  localparam int CODE_DECLINE = 3;

  // Counters in register order from LINES_ACCEPTED
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_ISSUED = 1;
  localparam int COUNT_REISSUED = 2;
  localparam int COUNT_FLITS = 3;
  localparam int COUNT_ACKS = 4;
  localparam int COUNT_RETRIES = 5;
  localparam int COUNT_DECLINES = 6;
  localparam int COUNT_FABRIC_WRITES = 7;
  localparam int COUNT_UNEXPECTED = 8;
  localparam int COUNT_OVERFLOWS = 9;
  localparam int COUNT_DROPPED = 10;
  localparam int COUNTERS = 11;

  localparam int SEQUENCE_WINDOW = 2048;

  typedef struct {
    logic [41:0]  addr;
    logic [3:0]   target;
    logic [511:0] data;
    longint       seq;
    line_state_e  state;
    int           sends;
    int           entry;
    int           older;
    longint       accept_cycle;
    longint       first_header_cycle;
    longint       retry_cycle;
    longint       retire_cycle;
    int           epoch;

    // Testbench labels, not read by the model
    int           tag;
    int           policy;
  } line_t;

  // XOR fold of the line address into the tag set index
  function automatic int set_of(logic [41:0] addr);
    logic [5:0] fold;
    fold = 6'd0;
    for (int i = 0; i < 7; i++) begin
      fold = fold ^ addr[6*i +: 6];
    end
    return int'(fold);
  endfunction

  class sfb_ref;

    int entries = 256;
    int overflow_slots = 96;
    int retry_limit = 3;

    // A younger retried line may be reissued first only when the older one was
    // retried less than this many cycles before it, because the oldest-first
    // selection is allowed to take several cycles.
    int reissue_slack = 300;

    int errors = 0;
    int epoch = 0;
    longint now = 0;
    longint next_seq = 0;
    int live = 0;
    int unsent = 0;
    int stalled_set = -1;

    line_t lines[$];
    int youngest[logic [41:0]];
    int entry_line[256];
    int retry_lines[$];
    int live_order[$];
    int set_live[64];

    longint count[COUNTERS];
    longint limit_retries = 0;

    function new();
      for (int i = 0; i < 256; i++) begin
        entry_line[i] = -1;
      end
      for (int i = 0; i < 64; i++) begin
        set_live[i] = 0;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20) begin
        $display("ERROR @%0d: %s", now, message);
      end
    endfunction

    function bit is_live(int id);
      return lines[id].state inside {LINE_WAITING, LINE_SENT, LINE_RETRY, LINE_DECLINED};
    endfunction

    function string describe(int id);
      return $sformatf("line %0d (addr %h target %0d seq %0d entry %0d state %s sends %0d)",
                       id, lines[id].addr, lines[id].target, lines[id].seq, lines[id].entry,
                       lines[id].state.name(), lines[id].sends);
    endfunction

    // Find the oldest live line to an address
    function int oldest_live(logic [41:0] addr);
      int id;
      if (!youngest.exists(addr)) begin
        return -1;
      end
      id = youngest[addr];
      while (lines[id].older >= 0 && is_live(lines[id].older)) begin
        id = lines[id].older;
      end
      return id;
    endfunction

    // Record a line whose first beat was accepted
    function int accept(logic [41:0] addr, logic [3:0] target, logic [511:0] data,
                        int tag, int policy, longint cycle);
      line_t line;
      int id;
      int set;
      now = cycle;
      id = lines.size();
      line.addr = addr;
      line.target = target;
      line.data = data;
      line.seq = next_seq;
      line.state = LINE_WAITING;
      line.sends = 0;
      line.entry = -1;
      line.older = youngest.exists(addr) ? youngest[addr] : -1;
      line.accept_cycle = cycle;
      line.first_header_cycle = -1;
      line.retry_cycle = -1;
      line.retire_cycle = -1;
      line.tag = tag;
      line.policy = policy;
      line.epoch = epoch;
      next_seq++;

      // Check the sequence window against the oldest live line
      while (live_order.size() > 0 && !is_live(live_order[0])) begin
        void'(live_order.pop_front());
      end
      if (live_order.size() > 0 && line.seq - lines[live_order[0]].seq >= SEQUENCE_WINDOW) begin
        fail($sformatf("line accepted %0d lines after the oldest live %s, past the sequence window",
                       line.seq - lines[live_order[0]].seq, describe(live_order[0])));
      end

      // Check for a free entry. The bridge frees an entry a few cycles after the model retires
      // its line, so the model never counts more lines live than the bridge does.
      if (live >= entries) begin
        fail($sformatf("line %h accepted with all %0d entries live", addr, entries));
      end

      // Check room in the tag set and overflow table. The port takes a line before its lookup,
      // so one line past a full set can be accepted, and it must then hold every later line.
      set = set_of(addr);
      if (stalled_set >= 0 && set_live[stalled_set] > 4 + overflow_slots) begin
        fail($sformatf("line %h accepted while an earlier line waits for room in set %0d", addr,
                       stalled_set));
      end
      if (!youngest.exists(addr)) begin
        set_live[set]++;
        if (set_live[set] > 4 + overflow_slots) begin
          stalled_set = set;
        end
      end

      lines.push_back(line);
      youngest[addr] = id;
      live_order.push_back(id);
      live++;
      unsent++;
      count[COUNT_ACCEPTED]++;
      return id;
    endfunction

    // Check a line header seen in beat 0 of a flit
    function int header(logic [41:0] addr, logic [3:0] target, int entry, bit line_class,
                        bit reissue, longint cycle);
      int id;
      now = cycle;
      if (line_class) begin
        fail($sformatf("header for %h carries class 1", addr));
      end
      if (entry >= entries) begin
        fail($sformatf("header for %h carries entry %0d, beyond %0d entries", addr, entry, entries));
        return -1;
      end

      // Match a first send to the oldest live line to its address
      if (!reissue) begin
        id = oldest_live(addr);
        if (id < 0) begin
          fail($sformatf("first send of %h with no live line to that address", addr));
          return -1;
        end
        if (lines[id].state != LINE_WAITING) begin
          fail($sformatf("first send of %h entry %0d while %s is live", addr, entry, describe(id)));
          return -1;
        end
        if (lines[id].target != target) begin
          fail($sformatf("%s sent with target %0d", describe(id), target));
        end
        if (entry_line[entry] >= 0) begin
          fail($sformatf("%s sent with entry %0d, which %s holds", describe(id), entry,
                         describe(entry_line[entry])));
        end
        entry_line[entry] = id;
        lines[id].entry = entry;
        lines[id].state = LINE_SENT;
        lines[id].sends = 1;
        lines[id].first_header_cycle = cycle;
        unsent--;
        count[COUNT_ISSUED]++;
        return id;
      end

      // Match a reissue by its entry
      id = entry_line[entry];
      if (id < 0) begin
        fail($sformatf("reissue of %h with entry %0d, which holds no line", addr, entry));
        return -1;
      end
      if (lines[id].state != LINE_RETRY) begin
        fail($sformatf("reissue of %s, which is not waiting for a reissue", describe(id)));
        return -1;
      end
      if (lines[id].addr != addr || lines[id].target != target) begin
        fail($sformatf("reissue of %s carries address %h target %0d", describe(id), addr, target));
      end

      // Check oldest-first order over retried lines
      foreach (retry_lines[i]) begin
        int other;
        other = retry_lines[i];
        if (other != id && lines[other].seq < lines[id].seq &&
            lines[other].retry_cycle + reissue_slack <= lines[id].retry_cycle) begin
          fail($sformatf("reissue of %s ahead of older retried %s", describe(id), describe(other)));
        end
      end
      foreach (retry_lines[i]) begin
        if (retry_lines[i] == id) begin
          retry_lines.delete(i);
          break;
        end
      end
      lines[id].state = LINE_SENT;
      lines[id].sends++;
      count[COUNT_ISSUED]++;
      count[COUNT_REISSUED]++;
      return id;
    endfunction

    // Compare one 32-byte half of a sent line
    function void data_check(int id, int half, logic [255:0] data);
      if (data !== lines[id].data[256*half +: 256]) begin
        fail($sformatf("%s half %0d data %h, expected %h", describe(id), half, data,
                       lines[id].data[256*half +: 256]));
      end
    endfunction

    function void flit(longint cycle);
      now = cycle;
      count[COUNT_FLITS]++;
    endfunction

    function void retire(int id);
      lines[id].state = LINE_DONE;
      lines[id].retire_cycle = now;
      if (lines[id].entry >= 0 && entry_line[lines[id].entry] == id) begin
        entry_line[lines[id].entry] = -1;
      end
      if (youngest.exists(lines[id].addr) && youngest[lines[id].addr] == id) begin
        youngest.delete(lines[id].addr);
        set_live[set_of(lines[id].addr)]--;
      end
      live--;
    endfunction

    // Apply a far-die response as the bridge samples it
    function void response(int entry, int code, longint cycle);
      int id;
      now = cycle;
      if (code == 0) begin
        count[COUNT_UNEXPECTED]++;
        return;
      end
      id = entry_line[entry];
      if (id < 0 || lines[id].state != LINE_SENT) begin
        count[COUNT_UNEXPECTED]++;
        return;
      end
      case (code)
        CODE_ACK: begin
          count[COUNT_ACKS]++;
          retire(id);
        end
        CODE_RETRY: begin
          count[COUNT_RETRIES]++;
          if (lines[id].sends >= retry_limit + 1) begin
            limit_retries++;
            count[COUNT_DECLINES]++;
            lines[id].state = LINE_DECLINED;
          end else begin
            lines[id].state = LINE_RETRY;
            lines[id].retry_cycle = cycle;
            retry_lines.push_back(id);
          end
        end
        default: begin
          count[COUNT_DECLINES]++;
          lines[id].state = LINE_DECLINED;
        end
      endcase
    endfunction

    // Check a whole fabric write against the declined line
    function void fabric_write(logic [41:0] addr, logic [511:0] data, longint cycle);
      int id;
      now = cycle;
      id = oldest_live(addr);
      if (id < 0) begin
        fail($sformatf("fabric write to %h with no live line to that address", addr));
        return;
      end
      if (lines[id].state != LINE_DECLINED) begin
        fail($sformatf("fabric write to %h while %s is not declined", addr, describe(id)));
        return;
      end
      if (data !== lines[id].data) begin
        fail($sformatf("fabric write of %s data %h, expected %h", describe(id), data, lines[id].data));
      end
      count[COUNT_FABRIC_WRITES]++;
      retire(id);
    endfunction

    function void dropped_beat();
      count[COUNT_DROPPED]++;
    endfunction

    function void credit_overflow();
      count[COUNT_OVERFLOWS]++;
    endfunction

    function void clear(int index);
      count[index] = 0;
      if (index == COUNT_RETRIES) begin
        limit_retries = 0;
      end
    endfunction

    // Drop every live line on a link restart
    function void restart(longint cycle);
      now = cycle;
      foreach (lines[i]) begin
        if (is_live(i)) begin
          lines[i].state = LINE_LOST;
        end
      end
      youngest.delete();
      for (int i = 0; i < 256; i++) begin
        entry_line[i] = -1;
      end
      for (int i = 0; i < 64; i++) begin
        set_live[i] = 0;
      end
      retry_lines.delete();
      live_order.delete();
      stalled_set = -1;
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] = 0;
      end
      limit_retries = 0;
      live = 0;
      unsent = 0;
      epoch++;
    endfunction

    // Check a counter read against the model
    function void check_counter(int index, string name, logic [31:0] value);
      logic [31:0] expected;
      expected = 32'(count[index]);
      if (index == COUNT_RETRIES) begin
        // Take a retry at the limit as a retry or only as a decline
        if (value !== expected && value !== 32'(count[index] - limit_retries)) begin
          fail($sformatf("%s reads %0d, expected %0d or %0d", name, value, expected,
                         count[index] - limit_retries));
        end
      end else if (value !== expected) begin
        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
      end
    endfunction

    // Report lines that are still live
    function void final_check();
      int shown;
      if (live == 0) begin
        return;
      end
      fail($sformatf("%0d lines still live at the end", live));
      shown = 0;
      foreach (lines[i]) begin
        if (is_live(i) && shown < 8) begin
          $display("  live: %s", describe(i));
          shown++;
        end
      end
    endfunction

  endclass

endpackage
