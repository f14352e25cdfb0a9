// Final reference model check

module sfb_ref_final_check;

  import sfb_ref_pkg::*;
  import sfb_ref_final_pkg::*;

  localparam int TARGET = 3;
  localparam longint START_CYCLE = 100;

  int failures = 0;
  int serial = 0;
  int base_ids[$];
  int critical_ids[$];
  int reissued_id[2] = '{-1, -1};
  int reissued_entry[2] = '{-1, -1};

  // Start a model with both pools' limits of the target
  function automatic sfb_ref_final fresh(int base_limit, int critical_limit);
    sfb_ref_final model;
    model = new();
    model.set_limit(CLASS_BASE, TARGET, base_limit);
    model.set_limit(CLASS_CRITICAL, TARGET, critical_limit);
    base_ids.delete();
    critical_ids.delete();
    reissued_id = '{-1, -1};
    reissued_entry = '{-1, -1};
    return model;
  endfunction

  // Accept lines of one class to the target, two cycles apart
  function automatic void add(sfb_ref_final model, bit line_class, int count, ref longint cycle);
    for (int i = 0; i < count; i++) begin
      int id;
      id = model.accept_line(42'h1000 + 42'(serial), 4'(TARGET), line_class, 512'(serial), serial, 0,
                             cycle);
      serial++;
      if (line_class) begin
        critical_ids.push_back(id);
      end else begin
        base_ids.push_back(id);
      end
      cycle += 2;
    end
  endfunction

  // Send headers in a class pattern, three cycles apart. An R sends the first critical line
  // again as a reissue, and an S the first base line.
  function automatic void send(sfb_ref_final model, string pattern, ref longint cycle);
    foreach (pattern[i]) begin
      int id;
      bit line_class;
      bit reissue;
      int entry;
      line_class = pattern[i] == "C" || pattern[i] == "R";
      reissue = pattern[i] == "R" || pattern[i] == "S";
      if (reissue) begin
        id = reissued_id[line_class];
        entry = reissued_entry[line_class];
        model.response(entry, CODE_RETRY, cycle - 1);
      end else begin
        id = line_class ? critical_ids.pop_front() : base_ids.pop_front();
        entry = serial % 256;
        if (reissued_id[line_class] < 0) begin
          reissued_id[line_class] = id;
          reissued_entry[line_class] = entry;
        end
      end
      void'(model.header_line(model.lines[id].addr, 4'(TARGET), entry, line_class, reissue, cycle));
      serial++;
      cycle += 3;
    end
  endfunction

  function automatic void report_case(string name, sfb_ref_final model, bit want_error);
    if ((model.errors > 0) != want_error) begin
      $display("FAIL %s: %0d model errors, expected %s", name, model.errors,
               want_error ? "at least one" : "none");
      failures++;
    end else begin
      $display("pass %s: %0d model errors", name, model.errors);
    end
  endfunction

  // Queue both classes before START, then send a pattern
  function automatic void funded_case(string name, string pattern, bit want_error);
    sfb_ref_final model;
    longint cycle;
    model = fresh(16, 16);
    cycle = 0;
    add(model, 1'b0, 4, cycle);
    add(model, 1'b1, 12, cycle);
    model.start(START_CYCLE);
    model.check_share(TARGET, 1'b1, 1'b1);
    cycle = 200;
    send(model, pattern, cycle);
    report_case(name, model, want_error);
  endfunction

  // Run critical lines with no base credit, return one base credit, then send more critical
  // lines, queued before START or arriving after the return
  function automatic void no_base_credit_case(string name, string pattern, bit arriving,
                                              bit want_error);
    sfb_ref_final model;
    longint cycle;
    model = fresh(0, 16);
    cycle = 0;
    add(model, 1'b0, 2, cycle);
    add(model, 1'b1, arriving ? 5 : 11, cycle);
    model.start(START_CYCLE);
    model.check_share(TARGET, 1'b1, 1'b1);
    cycle = 200;
    send(model, "CCCCC", cycle);
    model.credit_return(TARGET, CLASS_BASE, 1, 0, cycle);
    cycle += 2;
    if (arriving) begin
      add(model, 1'b1, 6, cycle);
    end
    cycle += 10;
    send(model, pattern, cycle);
    report_case(name, model, want_error);
  endfunction

  initial begin
    sfb_ref_final model;
    longint cycle;

    $display("share with both pools funded");
    funded_case("one base issue in four", "CCCBCCCBCCCB", 1'b0);
    funded_case("critical issue on the base turn", "CCCC", 1'b1);
    funded_case("base issue ahead of its turn", "CB", 1'b1);
    funded_case("critical reissue counted in the share", "CRCBCCCB", 1'b0);
    funded_case("critical issue after a counted reissue", "CCRC", 1'b1);
    funded_case("critical reissue on the base turn", "CCCR", 1'b1);
    funded_case("base reissue clears the share", "CCCBCCSCCCB", 1'b0);
    funded_case("base issue after a base reissue, ahead of its turn", "CCCBCCSCB", 1'b1);

    $display("share with no base credit");
    no_base_credit_case("no base turn lost, queued lines", "CCCB", 1'b0, 1'b0);
    no_base_credit_case("no base turn lost, arriving lines", "CCCB", 1'b1, 1'b0);
    no_base_credit_case("base turn counted without base credit", "CB", 1'b0, 1'b1);
    no_base_credit_case("critical issue on the base turn after the return", "CCCC", 1'b1, 1'b1);

    $display("class bit and pools");
    model = fresh(16, 16);
    cycle = 0;
    add(model, 1'b0, 1, cycle);
    model.start(START_CYCLE);
    void'(model.header_line(model.lines[base_ids[0]].addr, 4'(TARGET), 0, 1'b1, 1'b0, 200));
    report_case("base line sent with the critical bit", model, 1'b1);

    model = fresh(16, 2);
    cycle = 0;
    add(model, 1'b1, 3, cycle);
    model.start(START_CYCLE);
    cycle = 200;
    send(model, "CCC", cycle);
    report_case("critical pool overdrawn", model, 1'b1);

    model = fresh(16, 2);
    cycle = 0;
    add(model, 1'b1, 3, cycle);
    model.start(START_CYCLE);
    cycle = 200;
    send(model, "CC", cycle);
    model.credit_return(TARGET, CLASS_CRITICAL, 1, 0, cycle);
    cycle += 3;
    send(model, "C", cycle);
    report_case("critical credit used three cycles after its return", model, 1'b0);

    model = fresh(16, 2);
    cycle = 0;
    add(model, 1'b1, 3, cycle);
    model.start(START_CYCLE);
    cycle = 200;
    send(model, "CC", cycle);
    model.credit_return(TARGET, CLASS_BASE, 1, 0, cycle);
    cycle += 3;
    send(model, "C", cycle);
    report_case("critical send on a base return", model, 1'b1);

    if (failures == 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL, %0d cases", failures);
    end
    $finish;
  end

endmodule
