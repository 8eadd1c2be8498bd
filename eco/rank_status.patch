--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=core_reset",
       "+test=cfg_reset",
       "+test=rank_move",
-      "+test=regs"
+      "+test=regs",
+      "+test=rank_status"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/cfp_model.py
+++ b/model/cfp_model.py
@@ -373,3 +373,21 @@
     total = covariance_cycles + eigen_cycles + projection_cycles + changes
     return {"covariance": covariance_cycles, "eigen": eigen_cycles,
             "projection": projection_cycles, "changes": changes, "total": total}
+
+
+# REGISTERS
+
+ID_VERSION = 0x02
+
+
+def id_word(lanes):
+    return (0xCFD0 << 16) | (lanes << 8) | ID_VERSION
+
+
+def line_rank(rank):
+    """The rank a line runs at, and that STATUS reports, for a CTRL rank field of 0 to 3."""
+    return min(rank, 2)
+
+
+def status_word(busy, rank, exponent, frame_errors, lines_done):
+    return (busy << 31) | (line_rank(rank) << 29) | (exponent << 24) | (frame_errors << 16) | lines_done
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -171,7 +171,8 @@
     (folder / "iq.hex").write_text("".join(iq))
     (folder / "res.hex").write_text("".join(results))
     (folder / "exponent.hex").write_text("".join(exponents))
-    header = [HEADER, f"localparam int CASE_LINES = {len(lines)};\n"]
+    header = [HEADER, f"localparam int CASE_LINES = {len(lines)};\n",
+              f"localparam logic [7:0] ID_VERSION = 8'h{model.ID_VERSION:02x};\n"]
     for index, (name, _) in enumerate(lines):
         header.append(f"localparam int LINE_{name} = {index};\n")
     (folder / "cases.svh").write_text("".join(header))
--- a/rtl/cfp_regs.sv
+++ b/rtl/cfp_regs.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] ADDR_SCRATCH = 8'h01;
   localparam logic [7:0] ADDR_ID = 8'h02;
   localparam logic [7:0] ADDR_STATUS = 8'h10;
-  localparam logic [31:0] ID_WORD = {16'hCFD0, 8'(LANES), 8'h01};
+  localparam logic [31:0] ID_WORD = {16'hCFD0, 8'(LANES), 8'h02};
 
   // HANDSHAKE LEVELS
   logic        fetch_req_q;
--- a/rtl/cfp_seq.sv
+++ b/rtl/cfp_seq.sv
@@ -28,7 +28,8 @@
   output logic [BANKS-1:0] rd_en,
   output logic [7:0]       rd_gate,
   output logic             busy,
-  output logic [15:0]      lines_done
+  output logic [15:0]      lines_done,
+  output logic [1:0]       line_rank
 );
 
   // PHASE STATE
@@ -53,6 +54,7 @@
       eigen_rank <= '0;
       proj_start <= 1'b0;
       lines_done <= '0;
+      line_rank <= '0;
     end else begin
       line_take <= 1'b0;
       line_release <= 1'b0;
@@ -95,6 +97,7 @@
           if (proj_done) begin
             line_release <= 1'b1;
             lines_done <= lines_done + 16'd1;
+            line_rank <= {eigen_rank[1], eigen_rank[0] & ~eigen_rank[1]};
             phase_q <= PHASE_IDLE;
           end
         end
--- a/rtl/chickadee.sv
+++ b/rtl/chickadee.sv
@@ -128,6 +128,7 @@
   logic       proj_done;
   logic       busy;
   logic [15:0] lines_done;
+  logic [1:0] line_rank;
 
   cfp_seq u_seq (
     .clk          (core_clk),
@@ -156,7 +157,8 @@
     .rd_en        (rd_en),
     .rd_gate      (rd_gate),
     .busy         (busy),
-    .lines_done   (lines_done)
+    .lines_done   (lines_done),
+    .line_rank    (line_rank)
   );
 
   // MAC ARRAY
@@ -303,6 +305,6 @@
     end
   end
 
-  assign status = {busy, 2'b00, exponent, frame_errors, lines_done};
+  assign status = {busy, line_rank, exponent, frame_errors, lines_done};
 
 endmodule
--- a/tb/chickadee_tb.sv
+++ b/tb/chickadee_tb.sv
@@ -395,6 +395,7 @@
   int lines_since_reset = 0;
   real first_result_ns[$];
   int ranks_seen[$];
+  int status_ranks = 1;   // mask of the ranks at which the last line's results matched the model
   bit held_valid = 1'b0;
   logic [31:0] held_data = 32'h0;
 
@@ -430,6 +431,7 @@
         if (iq_ready !== 1'b0) fail("iq_ready is not 0 during core reset");
         if (res_valid !== 1'b0) fail("res_valid is not 0 during core reset");
         lines_since_reset = 0;
+        status_ranks = rank_mask(0);
         held_valid = 1'b0;
       end else begin
         if ($isunknown(iq_ready) || $isunknown(res_valid)) fail("iq_ready or res_valid unknown after reset");
@@ -448,6 +450,7 @@
           if (candidates == 0) report_mismatch(item, res_data);
           gate_index++;
           if (gate_index == GATES) begin
+            status_ranks = candidates;
             for (int rank = RANKS - 1; rank >= 0; rank--) begin
               if (candidates[rank]) item.ranks = rank;
             end
@@ -682,7 +685,8 @@
       fail($sformatf("%s: STATUS framing errors %0d, expected %0d", what, value[23:16], framing_high));
     if (exponent >= 0 && value[28:24] !== exponent[4:0])
       fail($sformatf("%s: STATUS exponent %0d, expected %0d", what, value[28:24], exponent));
-    if (value[30:29] !== 2'b00) fail($sformatf("%s: STATUS reserved bits %b", what, value[30:29]));
+    if (!status_ranks[value[30:29]])
+      fail($sformatf("%s: STATUS rank %0d, expected %s", what, value[30:29], rank_list(status_ranks)));
     if (busy >= 0 && value[31] !== busy[0]) fail($sformatf("%s: STATUS busy %b, expected %0d", what, value[31], busy));
   endtask
 
@@ -764,7 +768,7 @@
     bm_auto = 1'b1;
 
     cfg_read(ADDR_ID, id);
-    if (id[31:16] !== 16'hcfd0 || id[7:0] !== 8'h01) fail($sformatf("ID reads %08h", id));
+    if (id[31:16] !== 16'hcfd0 || id[7:0] !== ID_VERSION) fail($sformatf("ID reads %08h", id));
     lanes = id[15:8];
     if (lanes < 1 || lanes > 3) fail($sformatf("ID gives %0d lanes", lanes));
     line_limit = (2 * TWO_LANE_BUDGET) / lanes;
@@ -1132,6 +1136,103 @@
     foreach (ranks_seen[index]) $display("rank_move: line %0d ran at rank %0d", index + 1, ranks_seen[index]);
   endtask
 
+  // RANK IN STATUS
+  // Loads a line up to its last sample with CTRL at 3, then plans a write of 1 whose acknowledge lands
+  // the given fraction of a core cycle after the copy point, inside the window where either rank is right.
+  task automatic rank_status_step(input int line, input real shift_low, input real shift_high, input real switch_cycles);
+    int loaded;
+    int edges;
+    real reference_ns;
+    real request_ns;
+    real edge_ns;
+    real ack_ns;
+    real phase;
+    real shift;
+    real offset;
+    int ranks;
+
+    wait_idle();
+    write_rank(3);
+    loaded = lines_loaded;
+    iq_jobs.push_back(make_job(line, 0, SAMPLES - 1, 1'b0));
+    wait_jobs();
+    core_step();
+    iq_hold = 1'b1;
+    wait_core(2);
+    iq_jobs.push_back(make_job(line, SAMPLES - 1, 1, 1'b0));
+    wait_core(20);
+
+    @(posedge core_clk);
+    reference_ns = $realtime;
+    request_ns = CFG_OFFSET_NS + CFG_PERIOD_NS * $rtoi((reference_ns + 30.0 * core_period_ns - CFG_OFFSET_NS) /
+                                                       CFG_PERIOD_NS + 1.0);
+    phase = (request_ns + write_latency_ns - reference_ns) / core_period_ns;
+    shift = phase - switch_cycles - $rtoi(phase - switch_cycles + 0.5);
+    while (shift < shift_low || shift > shift_high) begin
+      request_ns += CFG_PERIOD_NS;
+      phase = (request_ns + write_latency_ns - reference_ns) / core_period_ns;
+      shift = phase - switch_cycles - $rtoi(phase - switch_cycles + 0.5);
+    end
+    edges = $rtoi(phase - switch_cycles - shift + 0.5);
+    fork
+      planned_rank_write(request_ns, 1, edge_ns, ack_ns);
+      begin
+        wait_core(edges - 3);
+        core_step();
+        iq_hold = 1'b0;
+      end
+    join
+    while (lines_loaded == loaded) core_step();
+
+    offset = (ack_ns - line_loaded_ns) / core_period_ns;
+    if (offset < switch_cycles - SWITCH_MARGIN_NS / core_period_ns) ranks = rank_mask(1);
+    else if (offset > switch_cycles + SWITCH_MARGIN_NS / core_period_ns) ranks = rank_mask(3);
+    else ranks = rank_mask(1) | rank_mask(3);
+    if (ranks != (rank_mask(1) | rank_mask(3))) fail("the CTRL write landed outside the copy window");
+    $display("rank_status: line %s, CTRL 3 -> 1 acknowledged %0.3f ns from the copy point", line_name(line),
+             (offset - switch_cycles) * core_period_ns);
+    expected.push_back(make_expect(line, ranks, 1'b1, 1'b0));
+
+    // the rank already taken for this line must not show before the line completes
+    while ($realtime < line_loaded_ns + (START_EDGES + EIGEN_STATUS_EDGES / lanes - 0.5) * core_period_ns) core_step();
+    read_status(lines_since_reset, exponents[line], 1, "STATUS early in the eigen phase");
+  endtask
+
+  task automatic run_rank_status();
+    int lines[4] = '{LINE_FLOW, LINE_RANDOM, LINE_CLUTTER_60DB, LINE_FLOW_REVERSE};
+    real edge_ns;
+    real ack_ns;
+    real switch_cycles;
+    int first;
+
+    // rank 3 runs and reads back as rank 2
+    write_rank(3);
+    set_watchdog(8, 10000);
+    start_line(LINE_CLUTTER_60DB, rank_mask(3));
+    start_line(LINE_TONE, rank_mask(3));
+    wait_idle();
+    wait_core(300);
+    read_status(2, exponents[LINE_TONE], 0, "STATUS after two lines at CTRL 3");
+
+    // a core reset clears the rank with the count
+    assert_core_reset();
+    release_core_reset(7);
+    read_status(0, 0, 0, "STATUS after a core reset");
+
+    // CTRL moves from 3 to 1 just before and just after the copy point
+    planned_rank_write(0.0, 3, edge_ns, ack_ns);
+    write_latency_ns = ack_ns - edge_ns;
+    switch_cycles = real'(FETCH_RAISE_EDGES) + 2.0 * CFG_PERIOD_NS / core_period_ns;
+    first = ranks_seen.size();
+    foreach (lines[index]) begin
+      if (index % 2 == 0) rank_status_step(lines[index], -0.07, -0.01, switch_cycles);
+      else rank_status_step(lines[index], 0.01, 0.07, switch_cycles);
+    end
+    wait_idle();
+    for (int index = first; index < ranks_seen.size(); index++)
+      $display("rank_status: line %0d ran at rank %0d", index + 1, ranks_seen[index]);
+  endtask
+
   // REGISTERS
   function automatic bit listed(input logic [7:0] addresses[$], input logic [7:0] address);
     foreach (addresses[index]) begin
@@ -1255,6 +1356,7 @@
       "cfg_reset": run_cfg_reset();
       "rank_move": run_rank_move();
       "regs": run_regs();
+      "rank_status": run_rank_status();
       default: fail("unknown test");
     endcase
 
--- a/tests/test_status.py
+++ b/tests/test_status.py
@@ -0,0 +1,39 @@
+import pathlib
+import re
+import sys
+
+ROOT = pathlib.Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import cfp_model as model  # noqa: E402
+import gen_cases  # noqa: E402
+
+LINES = dict(gen_cases.build_lines())
+
+
+def test_rank_three_is_reported_as_two():
+    assert [model.line_rank(rank) for rank in range(4)] == [0, 1, 2, 2]
+
+
+def test_rank_three_runs_as_two():
+    for name in ("FLOW", "CLUTTER_60DB"):
+        assert model.process_line(LINES[name], 3)[0] == model.process_line(LINES[name], 2)[0]
+
+
+def test_status_rank_field():
+    for rank in range(4):
+        word = model.status_word(1, rank, 0x1F, 0xFF, 0xFFFF)
+        assert (word >> 29) & 0x3 == model.line_rank(rank)
+        assert word & ~(0x3 << 29) == 0x9FFF_FFFF
+    assert model.status_word(0, 0, 0, 0, 0) == 0
+
+
+def test_id_version():
+    assert model.ID_VERSION == 0x02
+    assert model.id_word(1) == 0xCFD0_0102
+
+
+def test_bench_reads_version_from_cases():
+    text = (ROOT / "tests" / "cases" / "cases.svh").read_text()
+    match = re.search(r"localparam logic \[7:0\] ID_VERSION = 8'h([0-9a-f]{2});", text)
+    assert match and int(match.group(1), 16) == model.ID_VERSION
