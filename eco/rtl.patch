Final revision RTL, written by make final-rtl-patch from an edited copy of rtl/.
diff -ruN frozen/rtl/sfb_ingress.v edit/rtl/sfb_ingress.v
--- frozen/rtl/sfb_ingress.v
+++ edit/rtl/sfb_ingress.v
@@ -13,10 +13,7 @@
     output reg         fab_req_ready,
     input      [41:0]  fab_req_addr,
     input      [3:0]   fab_req_target,
-    // The class pin is reserved for the final drop and is not read here.
-    /* verilator lint_off UNUSEDSIGNAL */
     input              fab_req_class,
-    /* verilator lint_on UNUSEDSIGNAL */
     input              fab_req_last,
     input      [255:0] fab_req_data,
 
@@ -51,7 +48,7 @@
     output reg         alloc_v,
     output reg [7:0]   alloc_entry,
     output reg [3:0]   alloc_target,
-    output             alloc_class,
+    output reg         alloc_class,
     output reg [11:0]  alloc_seq,
     output reg         alloc_pred_v,
     output reg [7:0]   alloc_pred,
@@ -74,6 +71,7 @@
 
     // events and status
     output reg         ev_accept,
+    output reg         ev_critical_accept,
     output reg         ev_drop,
     output reg [8:0]   sts_live_count
 );
@@ -156,12 +154,14 @@
             in_second <= 1'b0;
             next_seq <= 12'd0;
             ev_accept <= 1'b0;
+            ev_critical_accept <= 1'b0;
             ev_drop <= 1'b0;
         end else begin
             expect_second <= expect_second_next;
             in_first <= first_take;
             in_second <= second_take;
             ev_accept <= first_take;
+            ev_critical_accept <= first_take & fab_req_class;
             ev_drop <= drop_take;
             if (in_first) begin
                 next_seq <= next_seq + 12'd1;
@@ -189,6 +189,7 @@
     reg  [41:0] rec_addr;
     reg  [5:0]  rec_set;
     reg  [3:0]  rec_target;
+    reg         rec_class;
     reg  [11:0] rec_seq;
 
     sfb_clock_gate rec_gate (
@@ -202,6 +203,7 @@
         rec_addr <= fab_req_addr;
         rec_set <= set_fold(fab_req_addr);
         rec_target <= fab_req_target;
+        rec_class <= fab_req_class;
         rec_seq <= next_seq;
     end
 
@@ -851,14 +853,13 @@
         if (alloc_load) begin
             alloc_entry <= rec_entry;
             alloc_target <= rec_target;
+            alloc_class <= rec_class;
             alloc_seq <= rec_seq;
             alloc_pred <= lk_compare ? youngest : rec_pred;
             alloc_loc <= lk_compare ? place : rec_loc;
         end
     end
 
-    assign alloc_class = 1'b0;
-
     // ------------------------------------------------------------------
     // Ready for the next beat
 
@@ -938,7 +939,7 @@
     assign fresh_entry = rec_entry;
     assign fresh_addr = rec_addr;
     assign fresh_target = rec_target;
-    assign fresh_class = 1'b0;
+    assign fresh_class = rec_class;
     assign fresh_data = fresh_data_q;
 
     // ------------------------------------------------------------------
diff -ruN frozen/rtl/sfb_regs.v edit/rtl/sfb_regs.v
--- frozen/rtl/sfb_regs.v
+++ edit/rtl/sfb_regs.v
@@ -1,8 +1,9 @@
 // Register port
 
 module sfb_regs #(
-    parameter TRACKER_ENTRIES    = 256,
-    parameter CREDIT_LIMIT_RESET = 16
+    parameter TRACKER_ENTRIES      = 256,
+    parameter CREDIT_LIMIT_RESET   = 16,
+    parameter CRITICAL_LIMIT_RESET = 8
 ) (
     input          clk,
     input          rst,
@@ -22,6 +23,7 @@
     output [31:0]  reg_rdata,
 
     output [127:0] cfg_credit_limit,
+    output [127:0] cfg_critical_limit,
     output [2:0]   cfg_retry_limit,
     output [15:0]  cfg_quiet_cycles,
     output         ctl_start,
@@ -29,6 +31,7 @@
     input          sts_started,
     input          sts_quiet_done,
     input  [127:0] sts_credit_count,
+    input  [127:0] sts_critical_count,
     input  [8:0]   sts_live_count,
 
     input          ev_accept,
@@ -41,11 +44,13 @@
     input          ev_fabric_write,
     input          ev_unexpected,
     input          ev_credit_overflow,
-    input          ev_drop
+    input          ev_drop,
+    input          ev_critical_accept,
+    input          ev_critical_issue
 );
 
-    localparam COUNTERS = 11;
-    localparam [31:0] BLOCK_ID = 32'h5FB00100;
+    localparam COUNTERS = 13;
+    localparam [31:0] BLOCK_ID = 32'h5FB00200;
     localparam [7:0] OVERFLOW_SLOTS = 8'd96;
 
     reg         front_req;
@@ -205,18 +210,21 @@
     wire write_quiet;
     wire write_retry;
     wire write_limit;
+    wire write_critical_limit;
     wire write_counter;
 
     assign write_control = write_strobe & (access_addr == 8'h00);
     assign write_quiet = write_strobe & (access_addr == 8'h01);
     assign write_retry = write_strobe & (access_addr == 8'h02);
     assign write_limit = write_strobe & (group == 4'h1) & ~start_taken & ~sts_started;
+    assign write_critical_limit = write_strobe & (group == 4'h3) & ~start_taken & ~sts_started;
     assign write_counter = write_strobe & (group == 4'h5) & (index < COUNTERS);
 
     // Configuration
     reg [15:0]  quiet_cycles;
     reg [2:0]   retry_limit;
     reg [127:0] credit_limit;
+    reg [127:0] critical_limit;
     reg         start_pulse;
 
     always @(posedge clk) begin
@@ -245,6 +253,14 @@
                     credit_limit[8*target +: 8] <= access_wdata[7:0];
                 end
             end
+
+            always @(posedge clk) begin
+                if (rst) begin
+                    critical_limit[8*target +: 8] <= CRITICAL_LIMIT_RESET[7:0];
+                end else if (write_critical_limit && index == target) begin
+                    critical_limit[8*target +: 8] <= access_wdata[7:0];
+                end
+            end
         end
     endgenerate
 
@@ -264,6 +280,7 @@
     assign cfg_quiet_cycles = quiet_cycles;
     assign cfg_retry_limit = retry_limit;
     assign cfg_credit_limit = credit_limit;
+    assign cfg_critical_limit = critical_limit;
     assign ctl_start = start_pulse;
 
     // Event counters
@@ -281,6 +298,8 @@
     assign events[8] = ev_unexpected;
     assign events[9] = ev_credit_overflow;
     assign events[10] = ev_drop;
+    assign events[11] = ev_critical_accept;
+    assign events[12] = ev_critical_issue;
 
     genvar slot;
     generate
@@ -342,6 +361,8 @@
             end
             4'h1: read_value = {24'd0, credit_limit[8*index +: 8]};
             4'h2: read_value = {24'd0, sts_credit_count[8*index +: 8]};
+            4'h3: read_value = {24'd0, critical_limit[8*index +: 8]};
+            4'h4: read_value = {24'd0, sts_critical_count[8*index +: 8]};
             4'h5: begin
                 if (index < COUNTERS) begin
                     read_value = counter_bus[32*index +: 32];
diff -ruN frozen/rtl/sfb_scheduler.v edit/rtl/sfb_scheduler.v
--- frozen/rtl/sfb_scheduler.v
+++ edit/rtl/sfb_scheduler.v
@@ -22,6 +22,7 @@
     /* verilator lint_on UNUSEDSIGNAL */
 
     input      [127:0] cfg_credit_limit,
+    input      [127:0] cfg_critical_limit,
     input      [2:0]   cfg_retry_limit,
     input      [15:0]  cfg_quiet_cycles,
     input              ctl_start,
@@ -49,13 +50,15 @@
     output reg         sts_started,
     output reg         sts_quiet_done,
     output     [127:0] sts_credit_count,
+    output     [127:0] sts_critical_count,
     output reg         ev_issue,
     output reg         ev_reissue,
+    output reg         ev_critical_issue,
     output reg         ev_ack,
     output reg         ev_retry,
     output reg         ev_decline,
     output reg         ev_unexpected,
-    output reg         ev_credit_overflow,
+    output             ev_credit_overflow,
 
     output reg         cfg_run
 );
@@ -70,6 +73,7 @@
     integer i;
     integer j;
     integer t;
+    integer q;
 
     // Lowest set bit of 256 as a one-hot vector
     // The decline search takes its group flags from a register, and a flag may stay set for a
@@ -133,7 +137,7 @@
     wire [ENTRIES-1:0]    entry_class;
     wire [12*ENTRIES-1:0] entry_seq;
     wire [8*ENTRIES-1:0]  entry_succ;
-    wire [9*ENTRIES-1:0]  entry_link;
+    wire [8*ENTRIES-1:0]  entry_link;
     reg  [2:0]  entry_retries [0:ENTRIES-1];
     reg [ENTRIES-1:0] entry_succ_v;
     reg [ENTRIES-1:0] entry_live;
@@ -143,8 +147,6 @@
     reg [ENTRIES-1:0] entry_retire;
 
     // Signals shared between sections
-    reg [15:0] credit_hit;
-    reg [4:0]  credit_amount;
     reg        resp_take;
     reg        resp_ack;
     reg        resp_keep;
@@ -167,30 +169,31 @@
     reg        ready_class;
     reg        ready_drain;
     reg [7:0]  enq_entry;
-    reg [15:0] enq_hit;
-    reg        enq_class;
+    reg [31:0] enq_hit;
     reg        link_write;
     reg [7:0]  link_index;
     reg        link_write_q;
     reg [7:0]  link_index_q;
-    reg [8:0]  link_data_q;
+    reg [7:0]  link_data_q;
     reg        direct_v;
     reg [7:0]  direct_entry;
     reg [15:0] direct_high;
     reg [15:0] direct_low;
-    reg [15:0] refill_hit;
+    reg [31:0] refill_hit;
     reg        retry_valid;
     reg [7:0]  retry_entry;
     reg [3:0]  retry_target;
     reg        retry_class;
+    reg [31:0] retry_pool;
     reg        retry_go;
     reg        queue_go;
-    reg [15:0] queue_grant;
+    reg [31:0] queue_grant;
     reg        publish_retry;
     reg [7:0]  publish_entry;
     reg        retry_swap;
     reg [11:0] retry_seq;
     reg        retry_avail;
+    reg        retry_yield;
     reg        offer_v;
     reg [7:0]  offer_entry;
     reg [11:0] offer_seq;
@@ -224,31 +227,40 @@
     end
 
     // Receive port register, closed while quiet
-    // The credit target is decoded ahead of the register to take two levels out of the issue loop.
+    // Each pool's returned amount is decoded ahead of a register of its own. This keeps the pool
+    // decode and the fanout of one amount register to 32 adders out of the issue loop.
     reg        rx_valid_q;
-    reg [15:0] rx_credit_hit;
-    reg [4:0]  rx_credit_amount;
+    reg [4:0]  credit_add [0:31];
     reg [10:0] rx_resp_q;
     reg [15:0] rx_resp_high;
     reg [15:0] rx_resp_low;
     reg        rx_credit_ok;
+    reg [31:0] rx_credit_next;
     integer    pin_target;
+    integer    pin_pool;
 
+    // Close the credit field until the start from the run flag's next value
+    // The pool flags then need no gate by sts_started, which kept the flag's fanout out of the
+    // issue loop.
     always @(*) begin
-        rx_credit_ok = rx_v && sts_quiet_done && rx_data[0] && !rx_data[10] && (rx_data[9:5] != 5'd0);
+        rx_credit_ok = rx_v && sts_quiet_done && (sts_started || start_now) && rx_data[0] && (rx_data[9:5] != 5'd0);
+        for (pin_pool = 0; pin_pool < 32; pin_pool = pin_pool + 1) begin
+            rx_credit_next[pin_pool] = rx_credit_ok && (rx_data[4:1] == pin_pool[3:0]) && (rx_data[10] == pin_pool[4]);
+        end
     end
 
     always @(posedge clk) begin
         if (rst) begin
             rx_valid_q <= 1'b0;
-            rx_credit_hit <= 16'd0;
+            for (pin_pool = 0; pin_pool < 32; pin_pool = pin_pool + 1) begin
+                credit_add[pin_pool] <= 5'd0;
+            end
         end else begin
             rx_valid_q <= rx_v && sts_quiet_done;
-            for (pin_target = 0; pin_target < 16; pin_target = pin_target + 1) begin
-                rx_credit_hit[pin_target] <= rx_credit_ok && (rx_data[4:1] == pin_target[3:0]);
+            for (pin_pool = 0; pin_pool < 32; pin_pool = pin_pool + 1) begin
+                credit_add[pin_pool] <= rx_credit_next[pin_pool] ? rx_data[9:5] : 5'd0;
             end
         end
-        rx_credit_amount <= rx_data[9:5];
         rx_resp_q <= rx_data[26:16];
         for (pin_target = 0; pin_target < 16; pin_target = pin_target + 1) begin
             rx_resp_high[pin_target] <= rx_data[24:21] == pin_target[3:0];
@@ -256,12 +268,6 @@
         end
     end
 
-    // Decode the credit field
-    always @(*) begin
-        credit_hit = sts_started ? rx_credit_hit : 16'd0;
-        credit_amount = rx_credit_amount;
-    end
-
     // Read the entry state for a response
     reg        resp_v;
     reg [1:0]  resp_code;
@@ -476,7 +482,7 @@
             reg  [3:0]  line_target;
             reg         line_class;
             reg  [11:0] line_seq;
-            reg  [8:0]  line_link;
+            reg  [7:0]  line_link;
             reg  [7:0]  line_succ;
 
             sfb_clock_gate u_alloc_gate (
@@ -517,7 +523,7 @@
             assign entry_target[4*entry_index +: 4] = line_target;
             assign entry_class[entry_index] = line_class;
             assign entry_seq[12*entry_index +: 12] = line_seq;
-            assign entry_link[9*entry_index +: 9] = line_link;
+            assign entry_link[8*entry_index +: 8] = line_link;
             assign entry_succ[8*entry_index +: 8] = line_succ;
         end
     endgenerate
@@ -652,41 +658,50 @@
     end
 
     // Choose one enqueue a cycle, allocation first
+    // Queue q and credit pool q both serve target q % 16 in class q / 16, class 1 being critical.
     always @(*) begin
-        for (t = 0; t < 16; t = t + 1) begin
-            enq_hit[t] = alloc_ready ? (alloc_target == t[3:0]) : (ready_v && ready_hit[t]);
+        for (q = 0; q < 32; q = q + 1) begin
+            if (alloc_ready) begin
+                enq_hit[q] = (alloc_target == q[3:0]) && (alloc_class == q[4]);
+            end else begin
+                enq_hit[q] = ready_v && ready_hit[q % 16] && (ready_class == q[4]);
+            end
         end
         if (alloc_ready) begin
             enq_entry = alloc_entry;
-            enq_class = alloc_class;
         end else begin
             enq_entry = ready_entry;
-            enq_class = ready_class;
         end
     end
 
-    // Ready queues, one per target
-    reg [15:0] head_valid;
-    reg [15:0] head_more;
-    reg [15:0] head_class;
-    reg [7:0]  head_entry [0:15];
-    reg [7:0]  tail_entry [0:15];
-    reg [8:0]  queue_rest [0:15];
-    reg [8:0]  refill_link;
+    // Ready queues, one per target and class
+    reg [31:0] head_valid;
+    reg [31:0] head_more;
+    reg [7:0]  head_entry [0:31];
+    reg [7:0]  tail_entry [0:31];
+    reg [8:0]  queue_rest [0:31];
+    reg [7:0]  refill_link;
+    reg [3:0]  refill_pair [0:3];
     reg [15:0] refill_high;
     reg [15:0] refill_low;
 
     // Count the linked entries behind each head, so that a refill knows whether more follow
     // without comparing the link it has just read.
+    // The issued entry is registered as four one-hot bit pairs, which splits its decode into
+    // halves between the issue decision and the link read.
     always @(*) begin
-        refill_link = 9'd0;
+        for (t = 0; t < 16; t = t + 1) begin
+            refill_high[t] = refill_pair[3][t / 4] && refill_pair[2][t % 4];
+            refill_low[t] = refill_pair[1][t / 4] && refill_pair[0][t % 4];
+        end
+        refill_link = 8'd0;
         for (i = 0; i < ENTRIES; i = i + 1) begin
-            refill_link = refill_link | ({9{refill_high[i / 16] && refill_low[i % 16]}} & entry_link[9*i +: 9]);
+            refill_link = refill_link | ({8{refill_high[i / 16] && refill_low[i % 16]}} & entry_link[8*i +: 8]);
         end
-        link_write = (enq_hit & (head_valid | refill_hit)) != 16'd0;
+        link_write = (enq_hit & (head_valid | refill_hit)) != 32'd0;
         link_index = 8'd0;
-        for (t = 0; t < 16; t = t + 1) begin
-            link_index = link_index | ({8{enq_hit[t]}} & tail_entry[t]);
+        for (q = 0; q < 32; q = q + 1) begin
+            link_index = link_index | ({8{enq_hit[q]}} & tail_entry[q]);
         end
     end
 
@@ -699,162 +714,299 @@
             link_write_q <= link_write;
         end
         link_index_q <= link_index;
-        link_data_q <= {enq_class, enq_entry};
+        link_data_q <= enq_entry;
     end
 
     always @(posedge clk) begin
         if (rst) begin
-            head_valid <= 16'd0;
-            head_more <= 16'd0;
-            head_class <= 16'd0;
-            for (t = 0; t < 16; t = t + 1) begin
-                head_entry[t] <= 8'd0;
-                tail_entry[t] <= 8'd0;
-                queue_rest[t] <= 9'd0;
+            head_valid <= 32'd0;
+            head_more <= 32'd0;
+            for (q = 0; q < 32; q = q + 1) begin
+                head_entry[q] <= 8'd0;
+                tail_entry[q] <= 8'd0;
+                queue_rest[q] <= 9'd0;
             end
         end else begin
-            for (t = 0; t < 16; t = t + 1) begin
-                if (refill_hit[t]) begin
-                    head_valid[t] <= 1'b1;
-                    head_entry[t] <= refill_link[7:0];
-                    head_class[t] <= refill_link[8];
-                    if (enq_hit[t]) begin
-                        tail_entry[t] <= enq_entry;
-                        head_more[t] <= 1'b1;
+            for (q = 0; q < 32; q = q + 1) begin
+                if (refill_hit[q]) begin
+                    head_valid[q] <= 1'b1;
+                    head_entry[q] <= refill_link;
+                    if (enq_hit[q]) begin
+                        tail_entry[q] <= enq_entry;
+                        head_more[q] <= 1'b1;
                     end else begin
-                        queue_rest[t] <= queue_rest[t] - 9'd1;
-                        head_more[t] <= queue_rest[t] != 9'd1;
+                        queue_rest[q] <= queue_rest[q] - 9'd1;
+                        head_more[q] <= queue_rest[q] != 9'd1;
                     end
-                end else if (queue_grant[t]) begin
-                    if (head_more[t]) begin
-                        head_valid[t] <= 1'b0;
-                        if (enq_hit[t]) begin
-                            tail_entry[t] <= enq_entry;
-                            queue_rest[t] <= queue_rest[t] + 9'd1;
+                end else if (queue_grant[q]) begin
+                    if (head_more[q]) begin
+                        head_valid[q] <= 1'b0;
+                        if (enq_hit[q]) begin
+                            tail_entry[q] <= enq_entry;
+                            queue_rest[q] <= queue_rest[q] + 9'd1;
                         end
-                    end else if (enq_hit[t]) begin
-                        head_entry[t] <= enq_entry;
-                        head_class[t] <= enq_class;
-                        tail_entry[t] <= enq_entry;
+                    end else if (enq_hit[q]) begin
+                        head_entry[q] <= enq_entry;
+                        tail_entry[q] <= enq_entry;
                     end else begin
-                        head_valid[t] <= 1'b0;
+                        head_valid[q] <= 1'b0;
                     end
-                end else if (enq_hit[t]) begin
-                    tail_entry[t] <= enq_entry;
-                    if (head_valid[t]) begin
-                        head_more[t] <= 1'b1;
-                        queue_rest[t] <= queue_rest[t] + 9'd1;
+                end else if (enq_hit[q]) begin
+                    tail_entry[q] <= enq_entry;
+                    if (head_valid[q]) begin
+                        head_more[q] <= 1'b1;
+                        queue_rest[q] <= queue_rest[q] + 9'd1;
                     end else begin
-                        head_valid[t] <= 1'b1;
-                        head_entry[t] <= enq_entry;
-                        head_class[t] <= enq_class;
-                        head_more[t] <= 1'b0;
+                        head_valid[q] <= 1'b1;
+                        head_entry[q] <= enq_entry;
+                        head_more[q] <= 1'b0;
                     end
                 end
             end
         end
     end
 
-    // Check credit per target, counting this cycle's return
-    reg [7:0]  credit_count [0:15];
-    reg [15:0] credit_nonzero;
-    reg [15:0] credit_avail;
+    // Check credit per pool, counting this cycle's return
+    reg [7:0]  credit_count [0:31];
+    reg [1:0]  share_count [0:15];
+    reg [15:0] share_due;
+    reg [31:0] credit_nonzero;
+    reg [31:0] class_can;
+    reg        retry_nonzero;
+    reg        retry_hit;
+    reg [15:0] base_can;
+    reg [15:0] critical_can;
+    reg [15:0] pick_base;
+    reg [15:0] pick_critical;
     reg [15:0] queue_request;
 
+    // Pick one class per target
+    // A refilling queue still counts as holding a line, so its class can be picked and leave the
+    // target without a candidate for a cycle. The pick then needs no read of the link table.
+    // class_can, share_due and the retry head's credit flags are registers that hold the
+    // decision of the next cycle, written with the credit counts further down.
     always @(*) begin
-        credit_avail = credit_nonzero | credit_hit;
-        queue_request = head_valid & credit_avail;
-        retry_avail = credit_avail[retry_target];
+        base_can = class_can[15:0];
+        critical_can = class_can[31:16];
+        pick_base = base_can & (~critical_can | share_due);
+        pick_critical = critical_can & ~pick_base;
+        queue_request = (pick_base & head_valid[15:0]) | (pick_critical & head_valid[31:16]);
+        retry_avail = retry_nonzero || retry_hit;
+        retry_yield = (retry_pool[31:16] & share_due & base_can) != 16'd0;
     end
 
     // Grant the retry head first, else round robin over targets
+    // A critical retry head gives way to its target's base line when the base turn is due.
     reg [15:0] rr_mask;
     reg [15:0] rr_masked;
     reg [15:0] rr_masked_first;
     reg [15:0] rr_plain_first;
     reg [15:0] rr_onehot;
-    reg [15:0] grant_target;
+    reg [15:0] retry_target_hit;
+    reg [15:0] target_onehot;
+    reg [31:0] retry_grant;
+    reg [31:0] yield_grant;
+    reg [15:0] rr_request;
+    reg [31:0] grant_target;
+    reg [7:0]  target_entry [0:15];
     reg [7:0]  queue_entry;
     reg [3:0]  queue_target;
     reg        queue_class;
     reg        issue_gate;
+    reg        retry_ready;
+    reg        yield_go;
+    reg        rr_go;
+
+    // Find the lowest request by log-depth prefix ORs
+    function automatic [15:0] above_first;
+        input [15:0] bits;
+        integer step;
+        begin
+            above_first = bits << 1;
+            for (step = 1; step < 16; step = step * 2) begin
+                above_first = above_first | (above_first << step);
+            end
+        end
+    endfunction
 
+    // Close the round robin's requests while the gate is shut or the retry head is ready
+    // The gate and the retry head's check then stay off the end of the loop, and a one-hot bit
+    // is an issue.
     always @(*) begin
         issue_gate = sts_started && pk_room;
-        rr_masked = queue_request & rr_mask;
-        rr_masked_first = rr_masked & (~rr_masked + 16'd1);
-        rr_plain_first = queue_request & (~queue_request + 16'd1);
+        retry_ready = retry_valid && retry_avail;
+        rr_request = {16{issue_gate && !retry_ready}} & queue_request;
+        rr_masked = rr_request & rr_mask;
+        rr_masked_first = rr_masked & ~above_first(rr_masked);
+        rr_plain_first = rr_request & ~above_first(rr_request);
         rr_onehot = (rr_masked != 16'd0) ? rr_masked_first : rr_plain_first;
-        retry_go = issue_gate && retry_valid && retry_avail;
-        queue_go = issue_gate && !(retry_valid && retry_avail) && (queue_request != 16'd0);
-        queue_grant = (issue_gate && !(retry_valid && retry_avail)) ? rr_onehot : 16'd0;
-        grant_target = queue_grant;
-        if (retry_go) begin
-            grant_target[retry_target] = 1'b1;
+        retry_target_hit = retry_pool[15:0] | retry_pool[31:16];
+        target_onehot = rr_onehot | ({16{retry_ready}} & retry_target_hit);
+        retry_go = issue_gate && retry_ready && !retry_yield;
+        yield_go = issue_gate && retry_ready && retry_yield;
+        rr_go = rr_request != 16'd0;
+        queue_go = yield_go || rr_go;
+
+        // Grant behind the round robin with one AND-OR
+        retry_grant = {32{retry_go}} & retry_pool;
+        yield_grant = {32{yield_go}} & {retry_target_hit & pick_critical, retry_target_hit & pick_base};
+        queue_grant = yield_grant | ({rr_onehot, rr_onehot} & {pick_critical, pick_base});
+        grant_target = retry_grant | queue_grant;
+
+        // Select the picked class's head per target ahead of the one-hot
+        for (t = 0; t < 16; t = t + 1) begin
+            target_entry[t] = ({8{pick_base[t]}} & head_entry[t]) | ({8{pick_critical[t]}} & head_entry[16 + t]);
         end
         queue_entry = 8'd0;
         queue_target = 4'd0;
-        queue_class = 1'b0;
         for (t = 0; t < 16; t = t + 1) begin
-            queue_entry = queue_entry | ({8{rr_onehot[t]}} & head_entry[t]);
-            queue_target = queue_target | ({4{rr_onehot[t]}} & t[3:0]);
-            queue_class = queue_class | (rr_onehot[t] & head_class[t]);
+            queue_entry = queue_entry | ({8{target_onehot[t]}} & target_entry[t]);
+            queue_target = queue_target | ({4{target_onehot[t]}} & t[3:0]);
+        end
+        queue_class = (target_onehot & pick_critical) != 16'd0;
+    end
+
+    // Count critical issues against each target's base turn
+    always @(posedge clk) begin
+        if (rst) begin
+            for (t = 0; t < 16; t = t + 1) begin
+                share_count[t] <= 2'd0;
+            end
+            share_due <= 16'd0;
+        end else begin
+            for (t = 0; t < 16; t = t + 1) begin
+                if (grant_target[t]) begin
+                    share_count[t] <= 2'd0;
+                    share_due[t] <= 1'b0;
+                end else if (grant_target[16 + t] && base_can[t]) begin
+                    share_count[t] <= share_count[t] + 2'd1;
+                    share_due[t] <= share_count[t] == 2'd2;
+                end
+            end
         end
     end
 
     // Update credit counts, clamped at the limit
     // Both outcomes, with and without a grant, are worked out from flops alongside the
-    // arbitration, and the grant only picks one at the end.
-    reg [8:0]  credit_sum [0:15];
-    reg [8:0]  credit_less [0:15];
-    reg [8:0]  credit_limit_above [0:15];
-    reg [7:0]  credit_keep_next [0:15];
-    reg [7:0]  credit_less_next [0:15];
-    reg [15:0] credit_keep_clamp;
-    reg [15:0] credit_less_clamp;
-    reg [7:0]  credit_next [0:15];
-    reg [15:0] credit_clamp;
-    reg [15:0] credit_next_nonzero;
+    // arbitration, and the grant only picks one at the end. START loads the limits in a cycle
+    // without a grant, so it joins the outcome without one.
+    wire [255:0] pool_limit = {cfg_critical_limit, cfg_credit_limit};
+    reg [8:0]  credit_sum [0:31];
+    reg [8:0]  credit_less [0:31];
+    reg [8:0]  credit_limit_above [0:31];
+    reg [7:0]  credit_keep_next [0:31];
+    reg [7:0]  credit_less_next [0:31];
+    reg [31:0] credit_keep_clamp;
+    reg [31:0] credit_less_clamp;
+    reg [7:0]  credit_next [0:31];
+    reg [31:0] credit_clamp;
+    reg [31:0] limit_nonzero;
+    reg [31:0] keep_nonzero;
+    reg [31:0] less_nonzero;
+    reg [31:0] credit_next_nonzero;
+    reg [31:0] avail_kept;
+    reg [31:0] avail_taken;
+    reg [31:0] held_kept;
+    reg [31:0] held_taken;
+    reg [31:0] retry_held;
+    reg [31:0] class_next;
+    reg [31:0] offer_pool;
+    reg [3:0]  retry_target_next;
+    reg        retry_class_next;
+    reg [31:0] overflow_pool;
+
+    // Work out each nonzero flag of the next cycle without the adders
+    // credit_nonzero always equals a nonzero count. A granted pool always has a count or a
+    // return above zero, so the count left after the grant is nonzero exactly when the sum is
+    // at least 2 and the limit is nonzero.
+    always @(*) begin
+        for (q = 0; q < 32; q = q + 1) begin
+            credit_sum[q] = {1'b0, credit_count[q]} + {4'd0, credit_add[q]};
+            credit_less[q] = credit_sum[q] - 9'd1;
+            credit_limit_above[q] = {1'b0, pool_limit[8*q +: 8]} + 9'd1;
+            credit_keep_clamp[q] = credit_sum[q] > {1'b0, pool_limit[8*q +: 8]};
+            credit_less_clamp[q] = credit_sum[q] > credit_limit_above[q];
+            credit_less_next[q] = credit_less_clamp[q] ? pool_limit[8*q +: 8] : credit_less[q][7:0];
+            limit_nonzero[q] = pool_limit[8*q +: 8] != 8'd0;
+            less_nonzero[q] = limit_nonzero[q] && ((credit_count[q][7:1] != 7'd0)
+                || (credit_add[q][4:1] != 4'd0)
+                || ((credit_add[q] != 5'd0) && credit_nonzero[q]));
+            if (start_now) begin
+                credit_keep_next[q] = pool_limit[8*q +: 8];
+                keep_nonzero[q] = limit_nonzero[q];
+            end else begin
+                credit_keep_next[q] = credit_keep_clamp[q] ? pool_limit[8*q +: 8] : credit_sum[q][7:0];
+                keep_nonzero[q] = limit_nonzero[q] && (credit_nonzero[q] || (credit_add[q] != 5'd0));
+            end
+            if (grant_target[q]) begin
+                credit_clamp[q] = credit_less_clamp[q];
+                credit_next[q] = credit_less_next[q];
+                credit_next_nonzero[q] = less_nonzero[q];
+            end else begin
+                credit_clamp[q] = credit_keep_clamp[q] && !start_now;
+                credit_next[q] = credit_keep_next[q];
+                credit_next_nonzero[q] = keep_nonzero[q];
+            end
+        end
+    end
 
+    // Work out the class check of the next cycle for both outcomes of the grant
+    // The terms follow the credit flags, the head and refill updates of the ready queues and the
+    // retry head's load and issue. A queue grant and a retry grant never meet on one pool.
     always @(*) begin
-        for (t = 0; t < 16; t = t + 1) begin
-            credit_sum[t] = {1'b0, credit_count[t]} + {4'd0, credit_hit[t] ? credit_amount : 5'd0};
-            credit_less[t] = credit_sum[t] - 9'd1;
-            credit_limit_above[t] = {1'b0, cfg_credit_limit[8*t +: 8]} + 9'd1;
-            credit_keep_clamp[t] = credit_sum[t] > {1'b0, cfg_credit_limit[8*t +: 8]};
-            credit_less_clamp[t] = credit_sum[t] > credit_limit_above[t];
-            credit_keep_next[t] = credit_keep_clamp[t] ? cfg_credit_limit[8*t +: 8] : credit_sum[t][7:0];
-            credit_less_next[t] = credit_less_clamp[t] ? cfg_credit_limit[8*t +: 8] : credit_less[t][7:0];
-            if (grant_target[t]) begin
-                credit_clamp[t] = credit_less_clamp[t];
-                credit_next[t] = credit_less_next[t];
-                credit_next_nonzero[t] = credit_less_next[t] != 8'd0;
+        retry_target_next = publish_retry ? offer_target : retry_target;
+        retry_class_next = publish_retry ? offer_class : retry_class;
+        for (q = 0; q < 32; q = q + 1) begin
+            avail_kept[q] = keep_nonzero[q] || rx_credit_next[q];
+            avail_taken[q] = less_nonzero[q] || rx_credit_next[q];
+            held_kept[q] = refill_hit[q] || enq_hit[q] || head_valid[q];
+            held_taken[q] = refill_hit[q] || head_more[q] || (enq_hit[q] && head_valid[q]);
+            retry_held[q] = publish_retry ? offer_pool[q] : (retry_valid && retry_pool[q]);
+            if (queue_grant[q]) begin
+                class_next[q] = avail_taken[q] && (held_taken[q] || retry_held[q]);
+            end else if (retry_grant[q]) begin
+                class_next[q] = avail_taken[q] && held_kept[q];
             end else begin
-                credit_clamp[t] = credit_keep_clamp[t];
-                credit_next[t] = credit_keep_next[t];
-                credit_next_nonzero[t] = credit_keep_next[t] != 8'd0;
+                class_next[q] = avail_kept[q] && (held_kept[q] || retry_held[q]);
             end
         end
     end
 
     always @(posedge clk) begin
         if (rst) begin
-            for (t = 0; t < 16; t = t + 1) begin
-                credit_count[t] <= 8'd0;
+            for (q = 0; q < 32; q = q + 1) begin
+                credit_count[q] <= 8'd0;
             end
-            credit_nonzero <= 16'd0;
-            ev_credit_overflow <= 1'b0;
+            credit_nonzero <= 32'd0;
+            class_can <= 32'd0;
+            overflow_pool <= 32'd0;
         end else begin
-            for (t = 0; t < 16; t = t + 1) begin
-                if (start_now) begin
-                    credit_count[t] <= cfg_credit_limit[8*t +: 8];
-                    credit_nonzero[t] <= cfg_credit_limit[8*t +: 8] != 8'd0;
-                end else begin
-                    credit_count[t] <= credit_next[t];
-                    credit_nonzero[t] <= credit_next_nonzero[t];
-                end
+            for (q = 0; q < 32; q = q + 1) begin
+                credit_count[q] <= credit_next[q];
+            end
+            credit_nonzero <= credit_next_nonzero;
+            class_can <= class_next;
+            overflow_pool <= credit_clamp;
+        end
+    end
+
+    assign ev_credit_overflow = overflow_pool != 32'd0;
+
+    // Follow the retry head's pool in two flags
+    // A queue grant never takes the pool of a waiting retry head, and the head's own issue
+    // empties it, so the flag of a held head follows its count without a grant. A newly loaded
+    // head takes its pool's flag after this cycle's grant.
+    always @(posedge clk) begin
+        if (rst) begin
+            retry_nonzero <= 1'b0;
+            retry_hit <= 1'b0;
+        end else begin
+            if (publish_retry) begin
+                retry_nonzero <= (offer_pool & credit_next_nonzero) != 32'd0;
+            end else begin
+                retry_nonzero <= (retry_pool & keep_nonzero) != 32'd0;
             end
-            ev_credit_overflow <= !start_now && (credit_clamp != 16'd0);
+            retry_hit <= rx_credit_ok && (rx_data[4:1] == retry_target_next) && (rx_data[10] == retry_class_next);
         end
     end
 
@@ -862,6 +1014,7 @@
     generate
         for (target_index = 0; target_index < 16; target_index = target_index + 1) begin : g_status
             assign sts_credit_count[8*target_index +: 8] = credit_count[target_index];
+            assign sts_critical_count[8*target_index +: 8] = credit_count[16 + target_index];
         end
     endgenerate
 
@@ -875,14 +1028,17 @@
             iss_reissue <= 1'b0;
             ev_issue <= 1'b0;
             ev_reissue <= 1'b0;
-            refill_hit <= 16'd0;
-            refill_high <= 16'd0;
-            refill_low <= 16'd0;
+            ev_critical_issue <= 1'b0;
+            refill_hit <= 32'd0;
+            for (j = 0; j < 4; j = j + 1) begin
+                refill_pair[j] <= 4'd0;
+            end
             rr_mask <= 16'd0;
         end else begin
             iss_v <= retry_go || queue_go;
             ev_issue <= retry_go || queue_go;
             ev_reissue <= retry_go;
+            ev_critical_issue <= (retry_go && retry_class) || (queue_go && queue_class);
             if (retry_go) begin
                 iss_entry <= retry_entry;
                 iss_target <= retry_target;
@@ -895,12 +1051,11 @@
                 iss_reissue <= 1'b0;
             end
             refill_hit <= queue_grant & head_more;
-            for (t = 0; t < 16; t = t + 1) begin
-                refill_high[t] <= queue_entry[7:4] == t[3:0];
-                refill_low[t] <= queue_entry[3:0] == t[3:0];
+            for (j = 0; j < 4; j = j + 1) begin
+                refill_pair[j] <= 4'd1 << queue_entry[2*j +: 2];
             end
-            if (queue_go) begin
-                rr_mask <= ~((rr_onehot << 1) - 16'd1);
+            if (rr_go) begin
+                rr_mask <= above_first(rr_onehot);
             end
         end
     end
@@ -1206,6 +1361,7 @@
         offer_seq <= merge_retry_seq;
         offer_target <= merge_retry_target;
         offer_class <= merge_retry_class;
+        offer_pool <= 32'd1 << {merge_retry_class, merge_retry_target};
         offer_beats_head <= merge_beats_head;
     end
 
@@ -1217,12 +1373,14 @@
             retry_seq <= 12'd0;
             retry_target <= 4'd0;
             retry_class <= 1'b0;
+            retry_pool <= 32'd0;
         end else if (publish_retry) begin
             retry_valid <= 1'b1;
             retry_entry <= offer_entry;
             retry_seq <= offer_seq;
             retry_target <= offer_target;
             retry_class <= offer_class;
+            retry_pool <= offer_pool;
         end else if (retry_go) begin
             retry_valid <= 1'b0;
         end
diff -ruN frozen/rtl/shkhara_sfb.v edit/rtl/shkhara_sfb.v
--- frozen/rtl/shkhara_sfb.v
+++ edit/rtl/shkhara_sfb.v
@@ -74,12 +74,14 @@
     // Configuration and status
     wire         cfg_run;
     wire [127:0] cfg_credit_limit;
+    wire [127:0] cfg_critical_limit;
     wire [2:0]   cfg_retry_limit;
     wire [15:0]  cfg_quiet_cycles;
     wire         ctl_start;
     wire         sts_started;
     wire         sts_quiet_done;
     wire [127:0] sts_credit_count;
+    wire [127:0] sts_critical_count;
     wire [8:0]   sts_live_count;
 
     // Event pulses
@@ -94,6 +96,8 @@
     wire ev_credit_overflow;
     wire ev_flit;
     wire ev_fabric_write;
+    wire ev_critical_accept;
+    wire ev_critical_issue;
 
     // Ingress to scheduler
     wire        alloc_v;
@@ -230,6 +234,7 @@
         .hdr_d_rsp_entry (hdr_d_rsp_entry),
         .hdr_d_rsp_addr  (hdr_d_rsp_addr),
         .ev_accept       (ev_accept),
+        .ev_critical_accept(ev_critical_accept),
         .ev_drop         (ev_drop),
         .sts_live_count  (sts_live_count)
     );
@@ -284,6 +289,7 @@
         .rx_v              (d2d_rx_valid),
         .rx_data           (d2d_rx_data),
         .cfg_credit_limit  (cfg_credit_limit),
+        .cfg_critical_limit(cfg_critical_limit),
         .cfg_retry_limit   (cfg_retry_limit),
         .cfg_quiet_cycles  (cfg_quiet_cycles),
         .ctl_start         (ctl_start),
@@ -307,8 +313,10 @@
         .sts_started       (sts_started),
         .sts_quiet_done    (sts_quiet_done),
         .sts_credit_count  (sts_credit_count),
+        .sts_critical_count(sts_critical_count),
         .ev_issue          (ev_issue),
         .ev_reissue        (ev_reissue),
+        .ev_critical_issue (ev_critical_issue),
         .ev_ack            (ev_ack),
         .ev_retry          (ev_retry),
         .ev_decline        (ev_decline),
@@ -448,12 +456,14 @@
         .reg_ack           (reg_ack),
         .reg_rdata         (reg_rdata),
         .cfg_credit_limit  (cfg_credit_limit),
+        .cfg_critical_limit(cfg_critical_limit),
         .cfg_retry_limit   (cfg_retry_limit),
         .cfg_quiet_cycles  (cfg_quiet_cycles),
         .ctl_start         (ctl_start),
         .sts_started       (sts_started),
         .sts_quiet_done    (sts_quiet_done),
         .sts_credit_count  (sts_credit_count),
+        .sts_critical_count(sts_critical_count),
         .sts_live_count    (sts_live_count),
         .ev_accept         (ev_accept),
         .ev_issue          (ev_issue),
@@ -465,7 +475,9 @@
         .ev_fabric_write   (ev_fabric_write),
         .ev_unexpected     (ev_unexpected),
         .ev_credit_overflow(ev_credit_overflow),
-        .ev_drop           (ev_drop)
+        .ev_drop           (ev_drop),
+        .ev_critical_accept(ev_critical_accept),
+        .ev_critical_issue (ev_critical_issue)
     );
 
     assign scan_out = 8'd0;
