--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -3516,11 +3516,412 @@
     if (!streams_idle()) fail("streams still running at the end");
   endtask
 
+  // release 1.6: a TAP write held by an apb reset loads nothing while the reset asserts, in every order in
+  // which the reset's assertion reaches the APB registers. The order comes from forces on the design's own
+  // registers, which the sign-off bench leaves out, so the model is built in only with SLC_RESET_ARRIVAL
+`ifdef SLC_RESET_ARRIVAL
+`include "reset_arrival.svh"
+`else
+  localparam int ARRIVAL_COUNT = 0;
+  localparam int ARRIVAL_RESET = 0;
+  string arrival_names [1] = '{"none"};
+  logic arrival_reset_values [1] = '{1'b0};
+  string arrival_source = "none";
+
+  task automatic arrival_set(int index, logic value);
+    fail("bench: built without the reset arrival model (SLC_RESET_ARRIVAL)");
+  endtask
+
+  task automatic arrival_release(int index);
+    fail("bench: built without the reset arrival model (SLC_RESET_ARRIVAL)");
+  endtask
+
+  function automatic logic arrival_get(int index);
+    fail("bench: built without the reset arrival model (SLC_RESET_ARRIVAL)");
+    return 1'bx;
+  endfunction
+`endif
+
+  localparam logic [31:0] RACE_TAP_OLD = 32'h0026_0042;
+  localparam logic [31:0] RACE_TAP_HELD = 32'h0155_0099;
+  localparam int RACE_TAP = 5;
+  localparam int MAX_ARRIVAL = 12;
+  localparam real RACE_ASSERT_LEAD = 0.050;
+  localparam real RACE_RESET_LENGTH = 80.0;
+  localparam real ARRIVAL_LAG = 0.200;
+  localparam real ARRIVAL_SETTLE = 0.001;
+  localparam real RESPONSE_LEAD = 0.010;
+  localparam real ROW0_LEAD_LOW = 3.0;
+  localparam real ROW0_LEAD_HIGH = 5.0;
+  localparam int RACE_WRITE_EDGES = 12;
+  localparam int RACE_COMMIT_LINE = 100;
+  localparam int TRIAL_EDGES = 250;
+  localparam logic [31:0] RACE_CTRL_OLD = 32'h0;
+  localparam logic [31:0] RACE_CTRL_WRITTEN = 32'h2;
+  localparam real READ_DATA_SAMPLE = 10.0;
+
+  function automatic string arrival_order(bit reset_late, int early);
+    string text;
+    int listed;
+    text = reset_late ? "synchronized reset 200 ps late, early:" : "synchronized reset at once, late:";
+    listed = 0;
+    for (int i = 0; i < ARRIVAL_COUNT; i++)
+      if (early[i] == reset_late) begin
+        text = {text, " ", arrival_names[i]};
+        listed++;
+      end
+    if (listed == 0) text = {text, " none"};
+    if (!reset_late && listed == 0) text = "no lag";
+    return text;
+  endfunction
+
+  // with the synchronized reset late, the registers in early take the reset at its assertion; with it at
+  // once, those not in early keep their values until ARRIVAL_LAG later
+  task automatic arrival_reset(bit reset_late, int early, realtime length);
+    if (reset_late) arrival_set(ARRIVAL_RESET, 1'b1);
+    for (int i = 0; i < ARRIVAL_COUNT; i++) begin
+      if (reset_late && early[i]) arrival_set(i, arrival_reset_values[i]);
+      if (!reset_late && !early[i]) arrival_set(i, arrival_get(i));
+    end
+    apb_rst_n = 1'b0;
+    #(ARRIVAL_LAG);
+    if (reset_late) begin
+      arrival_set(ARRIVAL_RESET, 1'b0);
+      arrival_release(ARRIVAL_RESET);
+    end
+    for (int i = 0; i < ARRIVAL_COUNT; i++)
+      if (!reset_late && !early[i]) arrival_set(i, arrival_reset_values[i]);
+
+    // a released net follows its flop again, so the flops take the reset first
+    #(ARRIVAL_SETTLE);
+    for (int i = 0; i < ARRIVAL_COUNT; i++)
+      if (early[i] == reset_late) arrival_release(i);
+    #(length - ARRIVAL_LAG - ARRIVAL_SETTLE);
+    apb_rst_n = 1'b1;
+  endtask
+
+  // the apb master samples the response 1 ns before an edge, which would come before a reset 50 ps before it,
+  // so this access samples 10 ps before each edge. Its setup phase ends at edge setup_end, and the reset
+  // asserts at assert_at. With keep_address the bus keeps this instance's address when idle, so that
+  // apbw_prdata still shows its read data register
+  task automatic race_access(bit write, logic [11:0] offset, logic [31:0] data, bit keep_address, longint setup_end,
+                             realtime assert_at, bit reset_late, int early, output longint ended,
+                             output longint expected, output logic [31:0] rdata, output logic error);
+    realtime rise;
+    logic ready;
+    if (apb_edge_now() >= setup_end - 1) fail($sformatf("bench: held access to %h scheduled too late", offset));
+    if (assert_at <= apb_edge_time(setup_end - 1) + 1.0)
+      fail($sformatf("bench: apb reset before the setup phase of the held access to %h starts", offset));
+    ended = -1;
+    fork
+      begin
+        while (apb_edge_now() < setup_end - 1) @(posedge apb_clk);
+        #1;
+        apbw_psel = 1'b1;
+        apbw_penable = 1'b0;
+        apbw_pwrite = write;
+        apbw_paddr = own(offset);
+        apbw_pwdata = write ? data : 32'hxxxx_xxxx;
+        @(posedge apb_clk);
+        #1;
+        apbw_penable = 1'b1;
+        for (longint m = setup_end + 1; ended < 0; m++) begin
+          #(apb_edge_time(m) - RESPONSE_LEAD - $realtime);
+          ready = apbw_pready;
+          error = apbw_pslverr;
+          rdata = apbw_prdata;
+          if (ready === 1'b1) ended = m;
+          else if (ready !== 1'b0) fail($sformatf("pready unknown in the held access to %h", offset));
+          else if (m > setup_end + 400) fail($sformatf("held access to %h not answered after 400 cycles", offset));
+        end
+        @(posedge apb_clk);
+        #1;
+        apbw_psel = 1'b0;
+        apbw_penable = 1'b0;
+        apbw_pwrite = 1'b0;
+        apbw_paddr = keep_address ? own(offset) : 13'hxxxx;
+      end
+      begin
+        if (assert_at < $realtime) fail("bench: apb reset scheduled too late");
+        #(assert_at - $realtime);
+        arrival_reset(reset_late, early, RACE_RESET_LENGTH);
+        rise = $realtime;
+      end
+    join
+    expected = apb_edge_after(rise) + 3;
+  endtask
+
+  task automatic race_write(logic [31:0] data, longint setup_end, realtime assert_at, bit reset_late, int early,
+                            output longint ended, output longint expected, output logic [31:0] rdata,
+                            output logic error);
+    race_access(1'b1, tap_offset(0, 0, RACE_TAP), data, 1'b0, setup_end, assert_at, reset_late, early, ended, expected,
+                rdata, error);
+  endtask
+
+  // the held write completes at the fourth apb_clk edge after the release, without PSLVERR and with the
+  // tap's old value; a miss is a broken rule, so that one run reports every order that misses
+  function automatic bit held_write_good(string what, longint ended, longint expected, logic [31:0] rdata,
+                                         logic error);
+    if (ended != expected)
+      defect($sformatf("%s: completed at apb_clk edge %0d, expected %0d, the fourth after the release%s", what,
+                       ended, expected, error ? ", with PSLVERR" : ""));
+    else if (error)
+      defect($sformatf("%s: ended with PSLVERR", what));
+    else if (rdata !== RACE_TAP_OLD)
+      defect($sformatf("%s: PRDATA %h, expected the old value %h", what, rdata, RACE_TAP_OLD));
+    else
+      return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic expect_register(logic [11:0] offset, logic [31:0] want, string what);
+    logic [31:0] data;
+    reg_read(offset, data);
+    if (data !== want) defect($sformatf("%s: register %h reads %h, expected %h", what, offset, data, want));
+  endtask
+
+  int trials_held = 0;
+  int trials_refused = 0;
+  int trials_unflagged = 0;
+  string first_unflagged = "";
+
+  // one APB-only trial: with a commit armed and no frame, so that it stays armed, the write is refused at
+  // the end of its setup phase and the reset asserts 50 ps before the edge that would complete it; with
+  // none armed, the reset asserts 50 ps before the edge that ends its setup phase. Where the reset reaches
+  // the response only after that edge, the refused write ends there and must change nothing. Its PSLVERR
+  // then comes from registers whose order the repair does not set, so a missing one is counted, not failed
+  task automatic race_trial(bit armed, bit reset_late, int early);
+    longint setup_end;
+    longint ended;
+    longint expected;
+    logic [31:0] rdata;
+    logic error;
+    string what;
+    what = $sformatf("TAP write %s, %s", armed ? "refused by an armed commit" : "in its setup phase",
+                     arrival_order(reset_late, early));
+    reg_write(REG_CTRL, 32'd0);
+    reg_write(tap_offset(0, 0, RACE_TAP), RACE_TAP_OLD);
+    if (armed) commit();
+    @(posedge apb_clk);
+    setup_end = apb_edge_now() + 2;
+    race_write(RACE_TAP_HELD, setup_end, apb_edge_time(armed ? setup_end + 1 : setup_end) - RACE_ASSERT_LEAD,
+               reset_late, early, ended, expected, rdata, error);
+    if (armed && ended == setup_end + 1) begin
+      if (rdata !== RACE_TAP_OLD)
+        defect($sformatf("%s: ended at the edge 50 ps after the reset asserted with PRDATA %h, expected the old value %h",
+                         what, rdata, RACE_TAP_OLD));
+      else begin
+        trials_refused++;
+        if (!error) begin
+          if (trials_unflagged == 0) first_unflagged = what;
+          trials_unflagged++;
+        end
+        expect_register(REG_COMMIT, 32'd0, {what, ", COMMIT after the reset"});
+        expect_register(tap_offset(0, 0, RACE_TAP), RACE_TAP_OLD, {what, ", TAP 0x414 after the write and the reset"});
+      end
+    end else if (held_write_good({what, ", held by the reset"}, ended, expected, rdata, error)) begin
+      trials_held++;
+      expect_register(REG_COMMIT, 32'd0, {what, ", COMMIT after the reset"});
+      expect_register(REG_CTRL, 32'd3, {what, ", CTRL after the reset"});
+      expect_register(tap_offset(0, 0, RACE_TAP), RACE_TAP_HELD, {what, ", TAP 0x414 after the held write"});
+    end
+  endtask
+
+  int read_data_held = 0;
+  int read_data_ended = 0;
+
+  // one APB-only trial of the read data register, with the reset 50 ps before the access's response edge.
+  // The setup phase loads CTRL's old value 0x0 for a CTRL write of 0x2, where a load at the response edge
+  // would take 0x2 or 0x3, and 0x1 for a COMMIT read while armed, which the reset clears. That value must
+  // stay on apbw_prdata until the held access is executed again, or, for an access that ended at the
+  // response edge, until the next access. The register loads only at an apb_clk edge, so it is sampled
+  // 10 ns after each one
+  task automatic read_data_trial(bit read_commit, bit reset_late, int early);
+    logic [11:0] offset;
+    logic [31:0] loaded;
+    logic [31:0] again;
+    logic [31:0] final_value;
+    logic [31:0] rdata;
+    logic [31:0] samples [$];
+    longint sample_edges [$];
+    longint setup_end;
+    longint ended;
+    longint expected;
+    longint last;
+    logic error;
+    bit moved;
+    string what;
+    offset = read_commit ? REG_COMMIT : REG_CTRL;
+    loaded = read_commit ? 32'd1 : RACE_CTRL_OLD;
+    what = $sformatf("%s, %s", read_commit ? "COMMIT read while armed" : "CTRL write of 0x2 over 0x0",
+                     arrival_order(reset_late, early));
+    reg_write(REG_CTRL, RACE_CTRL_OLD);
+    if (read_commit) commit();
+    @(posedge apb_clk);
+    setup_end = apb_edge_now() + 2;
+    last = setup_end + 400;
+    fork
+      begin
+        race_access(!read_commit, offset, RACE_CTRL_WRITTEN, 1'b1, setup_end,
+                    apb_edge_time(setup_end + 1) - RACE_ASSERT_LEAD, reset_late, early, ended, expected, rdata, error);
+        last = ended == setup_end + 1 ? expected + 1 : expected - 2;
+      end
+      for (longint m = setup_end; m <= last; m++) begin
+        #(apb_edge_time(m) + READ_DATA_SAMPLE - $realtime);
+        sample_edges.push_back(m);
+        samples.push_back(apbw_prdata);
+      end
+    join
+
+    // read data from the setup phase through the reset
+    moved = 1'b0;
+    if (samples[0] !== loaded)
+      defect($sformatf("%s: PRDATA %h after the setup phase, expected %h", what, samples[0], loaded));
+    else
+      for (int i = 1; i < samples.size() && !moved; i++)
+        if (sample_edges[i] <= last && samples[i] !== loaded) begin
+          defect($sformatf("%s: PRDATA %h after apb_clk edge %0d, %0d after the response edge, where %h must hold through the reset until %s",
+                           what, samples[i], sample_edges[i], sample_edges[i] - setup_end - 1, loaded,
+                           ended == setup_end + 1 ? "the next access" : "the held access is executed again"));
+          moved = 1'b1;
+        end
+
+    // the response, and the register after it
+    again = read_commit ? 32'd0 : 32'd3;
+    final_value = read_commit || ended == setup_end + 1 ? again : RACE_CTRL_WRITTEN;
+    if (ended == setup_end + 1) begin
+      if (error !== 1'b0 || rdata !== loaded)
+        defect($sformatf("%s: ended at the edge 50 ps after the reset asserted with PRDATA %h%s, expected %h without PSLVERR",
+                         what, rdata, error === 1'b0 ? "" : " and PSLVERR", loaded));
+      else if (!moved)
+        read_data_ended++;
+    end else if (ended != expected)
+      defect($sformatf("%s: completed at apb_clk edge %0d, expected %0d, the fourth after the release", what, ended,
+                       expected));
+    else if (error !== 1'b0)
+      defect($sformatf("%s: held by the reset, ended with PSLVERR", what));
+    else if (rdata !== again)
+      defect($sformatf("%s: held by the reset, PRDATA %h, expected %h from the reset state", what, rdata, again));
+    else if (!moved)
+      read_data_held++;
+    expect_register(offset, final_value, {what, read_commit ? ", COMMIT after the reset" : ", CTRL after the reset"});
+  endtask
+
+  // frame 0 loads the committed set at its row 0, edge R. A TAP write to tap 5, refused at the edge that
+  // ends its setup phase, meets an apb reset 50 ps before the next edge, the last before R and after edge
+  // R-3, with the synchronized reset 200 ps late and the APB registers at once. The set must load whole at
+  // R, the write must complete after the reset with the old value, and frame 2 takes it at the next commit.
+  // Then APB-only trials run the write, refused or in its setup phase, and the read data trials, in every
+  // order of arrival
+  task automatic test_tap_reset_race();
+    int c;
+    int all;
+    int orders;
+    longint nominal;
+    longint base;
+    longint row0;
+    longint edge3;
+    longint ended;
+    longint expected;
+    longint lag_end [3];
+    realtime lead;
+    realtime asserted;
+    logic [31:0] rdata;
+    logic error;
+    string what;
+    diagnose = 1'b1;
+    if (ARRIVAL_COUNT < 1 || ARRIVAL_COUNT > MAX_ARRIVAL)
+      fail($sformatf("bench: %0d registers in the reset arrival model, expected 1 to %0d", ARRIVAL_COUNT, MAX_ARRIVAL));
+    note($sformatf("reset arrival model of %s, %0d registers", arrival_source, ARRIVAL_COUNT));
+    all = (1 << ARRIVAL_COUNT) - 1;
+    c = load_case("tap_reset_race");
+    if (case_frames[c] < 3 || case_from[c] != 2) fail("case tap_reset_race must have three frames, the later taps from frame 2");
+    if (case_taps[c][RACE_TAP] !== RACE_TAP_OLD || case_taps_later[c][RACE_TAP] !== RACE_TAP_HELD)
+      fail($sformatf("case tap_reset_race must have tap 5 %h and later %h", RACE_TAP_OLD, RACE_TAP_HELD));
+    for (int i = 0; i < TAP_WORDS; i++)
+      if (i != RACE_TAP && case_taps[c][i] !== case_taps_later[c][i])
+        fail($sformatf("case tap_reset_race: its later taps differ in tap %0d, not only in tap 5", i));
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+
+    // frame times
+    nominal = edge_now() + 2000;
+    base = -1;
+    for (longint at = nominal; at < nominal + 5 && base < 0; at++) begin
+      row0 = row0_edge(at);
+      edge3 = apb_edge_after(edge_time(row0)) - 1;
+      lead = edge_time(row0) - apb_edge_time(edge3);
+      if (lead >= ROW0_LEAD_LOW && lead <= ROW0_LEAD_HIGH) base = at;
+    end
+    if (base < 0) fail("bench: no frame start puts an apb edge 3 to 5 ns before row 0");
+    asserted = apb_edge_time(edge3) - RACE_ASSERT_LEAD;
+    if (asserted <= edge_time(row0 - 3) || asserted + ARRIVAL_LAG >= edge_time(row0))
+      fail($sformatf("bench: apb reset at %0.3f ns, not after pixel edge R-3 (%0.3f ns) with its arrival window ending before R (%0.3f ns)",
+                     asserted, edge_time(row0 - 3), edge_time(row0)));
+    note($sformatf("row 0 of frame 0 at pixel edge %0d; TAP write setup phase ends %0.1f ns before it, apb reset %0.2f ns before it",
+                   row0, edge_time(row0) - apb_edge_time(edge3 - 1), edge_time(row0) - asserted));
+    for (int f = 0; f < 3; f++) begin
+      lead_slot(slot_edge(base, f), c, f, 0);
+      lag_slot(slot_edge(base, f), c, f, EXP_CORR, get_map(c, f), 0, 0);
+      lag_end[f] = line_edge(slot_edge(base, f), LAG_LINES + LINES - 1) + BEATS + LATENCY;
+    end
+    orders = 2 << ARRIVAL_COUNT;
+    watchdog_edge = lag_end[2] + 20 * LINE_CYCLES + longint'(orders) * 4 * TRIAL_EDGES;
+
+    // the held write across the reset before row 0 of frame 0
+    wait_edge(line_edge(base, 60));
+    reg_expect(REG_COMMIT, 32'd1, "COMMIT armed before row 0 of frame 0");
+    wait_edge(row0 - RACE_WRITE_EDGES);
+    what = $sformatf("TAP write refused before row 0 and held by the apb reset, %s", arrival_order(1'b1, all));
+    race_write(RACE_TAP_HELD, edge3 - 1, asserted, 1'b1, all, ended, expected, rdata, error);
+    void'(held_write_good(what, ended, expected, rdata, error));
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after the apb reset before row 0 of frame 0");
+    reg_expect(tap_offset(0, 0, RACE_TAP), RACE_TAP_HELD, "TAP 0x414 after the held write");
+    verify_taps(c, 1'b1);
+
+    // frame 0 and its fit with the committed set, then the held write's set committed for frame 2
+    wait_edge(lag_end[0]);
+    expect_clean("lag frame 0");
+    wait_edge(line_edge(slot_edge(base, 1), 32));
+    check_fit("fit of frame 0, whose row 0 took the committed set", fit_fitted[c][0], fit_status(c, 0), 32'd0);
+    wait_edge(line_edge(slot_edge(base, 1), RACE_COMMIT_LINE));
+    commit();
+    wait_edge(lag_end[1]);
+    expect_clean($sformatf("lag frame 1, corrected with the committed set (tap 5 %h) and the fit of frame 0", RACE_TAP_OLD));
+    wait_edge(line_edge(slot_edge(base, 2), 32));
+    check_fit("fit of frame 1 with the committed set", fit_fitted[c][1], fit_status(c, 1), 32'd0);
+    wait_edge(line_edge(slot_edge(base, 2), 70));
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 2");
+    wait_edge(lag_end[2]);
+    expect_clean($sformatf("lag frame 2, corrected with the held write's set (tap 5 %h)", RACE_TAP_HELD));
+    wait_edge(line_edge(slot_edge(base, 3), 32));
+    check_fit("fit of frame 2 with the held write's set", fit_fitted[c][2], fit_status(c, 2), 32'd0);
+    if (!streams_idle()) fail("streams still running after the frames");
+
+    // the write in its setup phase at the example order, then every order with no frame
+    race_trial(1'b0, 1'b1, all);
+    for (int late = 1; late >= 0; late--)
+      for (int early = 0; early <= all; early++) begin
+        race_trial(1'b1, late[0], early);
+        race_trial(1'b0, late[0], early);
+        read_data_trial(1'b0, late[0], early);
+        read_data_trial(1'b1, late[0], early);
+      end
+    note($sformatf("%0d orders of arrival, each with the write refused and in its setup phase: %0d held, %0d ended at the edge after the reset asserted, %0d broken rules",
+                   orders, trials_held, trials_refused, defects.size()));
+    note($sformatf("read data with the reset at the response edge, a CTRL write and a COMMIT read in each order: %0d held, %0d ended at the edge after the reset asserted",
+                   read_data_held, read_data_ended));
+    if (trials_unflagged > 0)
+      note($sformatf("%0d refused writes ended at the edge after the reset asserted without PSLVERR, the first: %s",
+                     trials_unflagged, first_unflagged));
+  endtask
+
   // each run is a process of its own, so that the simulator builds its code separately
   bit started = 1'b0;
-  string known [17] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late", "gaps", "tuser_last",
+  string known [18] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late", "gaps", "tuser_last",
                          "apb_reset_hold", "lag_fault_open", "lag_four_idle", "tuser_tail", "short_blank", "fit_drain",
-                         "row0_bound", "row0_fault"};
+                         "row0_bound", "row0_fault", "tap_reset_race"};
 
   task automatic finish_run();
     repeat (12) @(posedge pix_clk);
@@ -3683,5 +4084,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "tap_reset_race") begin
+      test_tap_reset_race();
+      finish_run();
+    end
+  end
 
 endmodule
