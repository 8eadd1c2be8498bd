`timescale 1ns/1ps

module chickadee_tb;

  `include "cases.svh"

  // SIZES AND ADDRESSES
  localparam int FIRINGS = 12;
  localparam int GATES = 256;
  localparam int SAMPLES = GATES * FIRINGS;
  localparam int RANKS = 3;
  localparam int TWO_LANE_BUDGET = 24576;
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_ID = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam real CFG_OFFSET_NS = 13.37;   // first cfg_clk edge, off the core grid
  localparam int CFG_ACK_LIMIT = 200;      // cfg cycles an access may take outside resets
  localparam int FETCH_MARGIN = 1500;      // core cycles after a line start by which its fetch is answered
  localparam int FETCH_RAISE_EDGES = 5;    // core edges from the last sample to the fetch request, when idle
  localparam real SWITCH_MARGIN_NS = 1.0;  // either rank this close to the copy point
  localparam int START_EDGES = 3;          // core edges from the last sample to the line start, when idle
  localparam int READY_EDGES = 3;          // core edges from the core reset release to iq_ready
  localparam real SNAPSHOT_GAP_NS = 3.0 * CFG_PERIOD_NS;  // STATUS snapshot to cfg_ack, at least

  // core edges from a line start at LANES = 1, scaled down for more lanes
  localparam int COV_STATUS_EDGES = 5000;     // covariance phase
  localparam int COV_RESET_EDGES = 10000;     // halfway through covariance
  localparam int EIGEN_STATUS_EDGES = 20300;  // early in the eigen phase
  localparam int EIGEN_RESET_EDGES = 21263;   // first deflation pass
  localparam real CFG_DRIVE_NS = 2.0;

  // PORTS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic iq_valid = 1'b0;
  logic iq_first = 1'b0;
  logic [31:0] iq_data = 32'h0;
  logic iq_ready;
  logic bm_in_valid = 1'b0;
  logic [127:0] bm_in_data = 128'h0;
  logic bm_out_valid;
  logic [127:0] bm_out_data;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [31:0] res_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  chickadee dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .iq_valid     (iq_valid),
    .iq_first     (iq_first),
    .iq_data      (iq_data),
    .iq_ready     (iq_ready),
    .bm_in_valid  (bm_in_valid),
    .bm_in_data   (bm_in_data),
    .bm_out_valid (bm_out_valid),
    .bm_out_data  (bm_out_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // MODEL VECTORS
  logic [31:0] iq_words [CASE_LINES * SAMPLES];
  logic [31:0] res_words [CASE_LINES * RANKS * GATES];
  logic [7:0] exponents [CASE_LINES];

  initial begin
    $readmemh("tests/cases/iq.hex", iq_words);
    $readmemh("tests/cases/res.hex", res_words);
    $readmemh("tests/cases/exponent.hex", exponents);
  end

  function automatic string line_name(input int line);
    if (line == LINE_FLOW) return "FLOW";
    if (line == LINE_ZERO) return "ZERO";
    if (line == LINE_CONSTANT) return "CONSTANT";
    if (line == LINE_ALTERNATING) return "ALTERNATING";
    if (line == LINE_DIAG_24) return "DIAG_24";
    if (line == LINE_DIAG_32) return "DIAG_32";
    if (line == LINE_CLUTTER_60DB) return "CLUTTER_60DB";
    if (line == LINE_TONE) return "TONE";
    if (line == LINE_POWER) return "POWER";
    if (line == LINE_RANDOM) return "RANDOM";
    if (line == LINE_FLOW_REVERSE) return "FLOW_REVERSE";
    if (line == LINE_ROUND_TIE) return "ROUND_TIE";
    return $sformatf("line %0d", line);
  endfunction

  function automatic logic [31:0] expected_word(input int line, input int rank, input int gate);
    return res_words[((line * RANKS) + rank) * GATES + gate];
  endfunction

  function automatic int rank_mask(input int rank);
    return 1 << ((rank > 2) ? 2 : rank);
  endfunction

  function automatic string rank_list(input int mask);
    string text = "";
    for (int rank = 0; rank < RANKS; rank++) begin
      if (mask[rank]) text = (text == "") ? $sformatf("%0d", rank) : $sformatf("%s or %0d", text, rank);
    end
    return text;
  endfunction

  // RUN SETTINGS
  string test_name = "";
  int seed = 1;
  real core_period_ns = 8.695;
  int lanes = 0;
  int line_limit = 2 * TWO_LANE_BUDGET;
  int watchdog_cycles = 100000;
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s at %0.3f ns: %s", test_name, $realtime, message);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // Each stimulus process draws from its own stream, so that the order in which processes run at
  // an edge cannot change the stimulus.
  localparam int STREAM_SEQUENCE = 0;
  localparam int STREAM_SOURCE = 1;
  localparam int STREAM_SINK = 2;
  localparam int STREAM_BMODE = 3;
  localparam int STREAM_BUS = 4;
  logic [31:0] random_state [5] = '{32'h2545_f491, 32'h8d2b_1e37, 32'h5a17_c3e9, 32'hc0de_4f21, 32'h3b9a_ca07};

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_beat(input int stream);
    return {random_word(stream), random_word(stream), random_word(stream), random_word(stream)};
  endfunction

  // CLOCKS
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(CFG_OFFSET_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // Sequences act a fixed time after an edge, never on it. Verilator lets a flop see a value that a
  // waiting process assigns at the edge itself, even with a nonblocking assignment, and the order
  // of processes at one edge changes from build to build.
  task automatic core_step();
    @(posedge core_clk);
    #(0.2 * core_period_ns);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  // CYCLE COUNT AND WATCHDOG
  int core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (core_cycles > watchdog_cycles) fail($sformatf("watchdog after %0d core cycles", core_cycles));
  end

  // Outputs are judged only once a reset has acted, because netlist runs start from random states.
  bit core_judge = 1'b0;
  bit cfg_judge = 1'b0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) core_reset_edges++;
    if (core_reset_edges >= 4) core_judge = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) cfg_reset_edges++;
    if (cfg_reset_edges >= 3) cfg_judge = 1'b1;
  end

  // RESET EDGES
  // A reset clears its outputs as soon as its pin falls, not at the next clock edge.
  always @(negedge core_rst_n) begin
    if (core_judge) begin
      #(0.05 * core_period_ns);
      if (iq_ready !== 1'b0 || res_valid !== 1'b0) fail("iq_ready or res_valid still high after core_rst_n fell");
    end
  end

  always @(negedge cfg_rst_n) begin
    if (cfg_judge) begin
      #(0.5);
      if (cfg_ack !== 1'b0) fail("cfg_ack still high after cfg_rst_n fell");
    end
  end

  // The bench releases core_rst_n well ahead of a core_clk edge, so iq_ready rises exactly at the third edge.
  always @(posedge core_rst_n) begin
    if (core_judge) begin
      for (int count = 1; count <= READY_EDGES; count++) begin
        @(posedge core_clk);
        #(0.1 * core_period_ns);
        if (core_rst_n === 1'b1 && (iq_ready === 1'b1) != (count == READY_EDGES))
          fail($sformatf("iq_ready is %b at core_clk edge %0d after core_rst_n rose, expected to rise at edge %0d",
                         iq_ready, count, READY_EDGES));
      end
    end
  end

  // I/Q SOURCE
  typedef struct {
    int line;
    int start;
    int count;
    bit repeat_first;   // present sample start again and again with iq_first
  } iq_job_t;

  iq_job_t iq_jobs[$];
  int iq_job_sent = 0;
  bit iq_hold = 1'b0;
  int iq_gap_percent = 0;
  int iq_long_gap_per_10k = 0;
  int iq_gap_left = 0;
  int accepted_total = 0;

  // framing as the loader must see it
  bit frame_active = 1'b0;
  int frame_position = 0;
  int framing_errors_model = 0;
  int lines_loaded = 0;
  real line_loaded_ns = 0.0;

  localparam int FRAMING_HISTORY = 128;
  real framing_history_ns [FRAMING_HISTORY];
  int framing_history_count [FRAMING_HISTORY];
  int framing_history_next = 0;

  initial begin
    foreach (framing_history_ns[index]) framing_history_ns[index] = 1.0e30;
  end

  // framing error count of the model after the last core_clk edge at or before the given time
  function automatic int framing_errors_at(input real time_ns);
    int count = -1;
    real latest = -1.0;
    foreach (framing_history_ns[index]) begin
      if (framing_history_ns[index] <= time_ns && framing_history_ns[index] > latest) begin
        latest = framing_history_ns[index];
        count = framing_history_count[index];
      end
    end
    return count;
  endfunction

  function automatic iq_job_t make_job(input int line, input int start, input int count, input bit repeat_first);
    iq_job_t job;
    job.line = line;
    job.start = start;
    job.count = count;
    job.repeat_first = repeat_first;
    return job;
  endfunction

  always @(posedge core_clk) begin
    int sample;
    if (core_rst_n === 1'b0) begin
      frame_active = 1'b0;
      frame_position = 0;
      framing_errors_model = 0;
    end

    if (iq_valid === 1'b1 && iq_ready === 1'b1) begin
      accepted_total++;
      if (iq_first) begin
        if (frame_active && frame_position != 0 && framing_errors_model < 255) framing_errors_model++;
        frame_active = 1'b1;
        frame_position = 1;
      end else if (frame_active) begin
        frame_position++;
      end
      if (frame_active && frame_position == SAMPLES) begin
        frame_position = 0;
        lines_loaded++;
        line_loaded_ns = $realtime;
      end
      iq_job_sent++;
      if (iq_job_sent == iq_jobs[0].count) begin
        void'(iq_jobs.pop_front());
        iq_job_sent = 0;
      end
    end
    framing_history_ns[framing_history_next] = $realtime;
    framing_history_count[framing_history_next] = framing_errors_model;
    framing_history_next = (framing_history_next + 1) % FRAMING_HISTORY;

    if (!(iq_valid === 1'b1 && iq_ready !== 1'b1)) begin
      if (iq_gap_left > 0) begin
        iq_gap_left--;
      end else if (iq_long_gap_per_10k > 0 && random_range(STREAM_SOURCE, 0, 9999) < iq_long_gap_per_10k) begin
        iq_gap_left = random_range(STREAM_SOURCE, 100, 600);
      end else if (iq_gap_percent > 0 && random_range(STREAM_SOURCE, 0, 99) < iq_gap_percent) begin
        iq_gap_left = 1;
      end
      if (iq_jobs.size() != 0 && !iq_hold && iq_gap_left == 0) begin
        sample = iq_jobs[0].repeat_first ? iq_jobs[0].start : iq_jobs[0].start + iq_job_sent;
        iq_valid <= 1'b1;
        iq_first <= (sample == 0);
        iq_data <= iq_words[iq_jobs[0].line * SAMPLES + sample];
      end else begin
        iq_valid <= 1'b0;
        iq_first <= 1'b0;
      end
    end
  end

  // RESULT CHECK
  typedef struct {
    int line;
    int ranks;           // mask of the ranks whose results are accepted
    bit status;          // read STATUS once the line is complete
    bit truncatable;     // a core reset may cut the line short
  } expect_t;

  typedef struct {
    int line;
    int lines;
  } status_item_t;

  int result_stall_cycles = 0;
  int result_stall_longest = 0;
  int result_stall_run = 0;
  int iq_blocked_cycles = 0;

  expect_t expected[$];
  status_item_t status_pending[$];
  int gate_index = 0;
  int candidates = 0;
  int lines_checked = 0;
  int lines_since_reset = 0;
  real first_result_ns[$];
  int ranks_seen[$];
  int status_ranks = 1;   // mask of the ranks at which the last line's results matched the model
  bit held_valid = 1'b0;
  logic [31:0] held_data = 32'h0;

  function automatic expect_t make_expect(input int line, input int ranks, input bit status, input bit truncatable);
    expect_t item;
    item.line = line;
    item.ranks = ranks;
    item.status = status;
    item.truncatable = truncatable;
    return item;
  endfunction

  function automatic string fields(input logic [31:0] word);
    return $sformatf("%08h (gate %0d variance %0d power %0d velocity %0d)", word, word[31:24], word[23:16],
                     word[15:8], $signed(word[7:0]));
  endfunction

  task automatic report_mismatch(input expect_t item, input logic [31:0] word);
    string text;
    text = $sformatf("line %s (case %0d, result line %0d) at rank %s, result %0d: got %s", line_name(item.line),
                     item.line, lines_checked + 1, rank_list(item.ranks), gate_index, fields(word));
    for (int rank = 0; rank < RANKS; rank++) begin
      if (item.ranks[rank]) text = {text, $sformatf(", expected at rank %0d %s", rank,
                                                    fields(expected_word(item.line, rank, gate_index)))};
    end
    fail(text);
  endtask

  always @(posedge core_clk) begin
    expect_t item;
    if (core_judge) begin
      if (core_rst_n === 1'b0) begin
        if (iq_ready !== 1'b0) fail("iq_ready is not 0 during core reset");
        if (res_valid !== 1'b0) fail("res_valid is not 0 during core reset");
        lines_since_reset = 0;
        status_ranks = rank_mask(0);
        held_valid = 1'b0;
      end else begin
        if ($isunknown(iq_ready) || $isunknown(res_valid)) fail("iq_ready or res_valid unknown after reset");
        if (held_valid && (res_valid !== 1'b1 || res_data !== held_data))
          fail($sformatf("result %08h withdrawn or changed before res_ready", held_data));
        if (res_valid === 1'b1 && res_ready === 1'b1) begin
          if (expected.size() == 0) fail($sformatf("unexpected result %s", fields(res_data)));
          item = expected[0];
          if (gate_index == 0) begin
            candidates = item.ranks;
            first_result_ns.push_back($realtime);
          end
          for (int rank = 0; rank < RANKS; rank++) begin
            if (candidates[rank] && expected_word(item.line, rank, gate_index) !== res_data) candidates[rank] = 1'b0;
          end
          if (candidates == 0) report_mismatch(item, res_data);
          gate_index++;
          if (gate_index == GATES) begin
            status_ranks = candidates;
            for (int rank = RANKS - 1; rank >= 0; rank--) begin
              if (candidates[rank]) item.ranks = rank;
            end
            ranks_seen.push_back(item.ranks);
            gate_index = 0;
            lines_checked++;
            lines_since_reset++;
            if (item.status) status_pending.push_back('{line: item.line, lines: lines_since_reset});
            void'(expected.pop_front());
          end
        end
        held_valid = (res_valid === 1'b1 && res_ready !== 1'b1);
        held_data = res_data;
        result_stall_run = held_valid ? result_stall_run + 1 : 0;
        if (held_valid) result_stall_cycles++;
        if (result_stall_run > result_stall_longest) result_stall_longest = result_stall_run;
        if (iq_valid === 1'b1 && iq_ready !== 1'b1) iq_blocked_cycles++;
      end
    end
  end

  // RESULT SINK
  bit ready_random = 1'b0;
  int ready_low_percent = 0;
  int ready_long_per_10k = 0;
  int ready_force_low = 0;
  int ready_quiet = 0;
  int result_recent = 0;   // cycles since res_valid was last seen high, counting down

  always @(posedge core_clk) begin
    if (ready_quiet > 0) ready_quiet--;
    if (res_valid === 1'b1) result_recent = 200;
    else if (result_recent > 0) result_recent--;
    if (ready_force_low > 0) begin
      ready_force_low--;
      res_ready <= 1'b0;
      if (ready_force_low == 0) ready_quiet = 5000;
    end else if (ready_random) begin
      if (result_recent > 0 && ready_quiet == 0 && random_range(STREAM_SINK, 0, 9999) < ready_long_per_10k) begin
        ready_force_low = random_range(STREAM_SINK, 500, 4000);
        res_ready <= 1'b0;
      end else begin
        res_ready <= (random_range(STREAM_SINK, 0, 99) >= ready_low_percent);
      end
    end else begin
      res_ready <= 1'b1;
    end
  end

  // B-MODE PASS-THROUGH
  typedef struct packed {
    logic valid;
    logic [127:0] data;
  } beat_t;

  beat_t bm_history [8];
  int bm_edges = 0;
  bit bm_last_known = 1'b0;
  logic [127:0] bm_last_data = 128'h0;
  int bm_beats = 0;
  int bm_latency_min = 1000;
  int bm_latency_max = -1;
  bit bm_auto = 1'b0;
  int bm_rate_percent = 12;
  bit bm_scramble = 1'b0;   // drive random data while bm_in_valid is low

  initial begin
    for (int index = 0; index < 8; index++) bm_history[index] = '0;
  end

  always @(posedge core_clk) begin
    int latency;
    if (core_judge && bm_edges >= 4) begin
      if (bm_out_valid !== bm_history[1].valid)
        fail($sformatf("bm_out_valid is %b two cycles after bm_in_valid %b", bm_out_valid, bm_history[1].valid));
      if (bm_out_valid === 1'b1 && bm_out_data !== bm_history[1].data)
        fail($sformatf("bm_out_data %032h, expected %032h", bm_out_data, bm_history[1].data));
      if (bm_out_valid === 1'b0 && bm_last_known && bm_out_data !== bm_last_data)
        fail($sformatf("bm_out_data changed to %032h without a beat", bm_out_data));
      if (bm_out_valid === 1'b1) begin
        latency = 0;
        for (int index = 7; index >= 0; index--) begin
          if (bm_history[index].valid && bm_history[index].data === bm_out_data) latency = index + 1;
        end
        if (latency == 0) fail("bm_out_data matches no recent beat");
        bm_beats++;
        if (latency < bm_latency_min) bm_latency_min = latency;
        if (latency > bm_latency_max) bm_latency_max = latency;
      end
    end
    if (bm_out_valid === 1'b1) begin
      bm_last_data = bm_out_data;
      bm_last_known = 1'b1;
    end
    for (int index = 7; index > 0; index--) bm_history[index] = bm_history[index - 1];
    bm_history[0] = {bm_in_valid, bm_in_data};
    bm_edges++;
  end

  always @(posedge core_clk) begin
    if (bm_auto) begin
      if (random_range(STREAM_BMODE, 0, 99) < bm_rate_percent) begin
        bm_in_valid <= 1'b1;
        bm_in_data <= random_beat(STREAM_BMODE);
      end else begin
        bm_in_valid <= 1'b0;
      end
    end
  end

  task automatic bm_send(input bit valid);
    logic [127:0] beat;
    beat = random_beat(STREAM_SEQUENCE);
    core_step();
    bm_in_valid = valid;
    if (valid || bm_scramble) bm_in_data = beat;
  endtask

  // REGISTER PORT
  bit cfg_busy = 1'b0;
  int cfg_hold_cycles = 0;
  real cfg_ack_rise_ns = 0.0;
  logic cfg_ack_prev = 1'b0;
  logic cfg_req_prev = 1'b0;
  logic cfg_we_prev = 1'b0;
  logic [7:0] cfg_addr_prev = 8'h00;
  logic [31:0] cfg_rdata_prev = 32'h0;
  logic core_rst_n_prev = 1'b0;
  bit cfg_reset_prev = 1'b1;

  always @(posedge cfg_ack) cfg_ack_rise_ns = $realtime;

  always @(posedge cfg_clk) begin
    if (cfg_judge) begin
      if (cfg_rst_n === 1'b0) begin
        if (cfg_ack !== 1'b0) fail("cfg_ack is not 0 during cfg reset");
      end else if ($isunknown(cfg_ack)) begin
        fail("cfg_ack unknown after cfg reset");
      end else if (!cfg_reset_prev) begin
        if (cfg_ack && !cfg_ack_prev && !cfg_req_prev) fail("cfg_ack rose without cfg_req");
        if (!cfg_ack && cfg_ack_prev && cfg_req_prev) fail("cfg_ack fell while cfg_req was high");
        if (cfg_ack && cfg_ack_prev && cfg_rdata !== cfg_rdata_prev) fail("cfg_rdata changed while cfg_ack was high");
        if (cfg_ack && !cfg_ack_prev && !cfg_we_prev && cfg_addr_prev == ADDR_STATUS && core_rst_n_prev !== 1'b1)
          fail("STATUS read answered while the core was in reset");
      end
    end
    cfg_reset_prev = (cfg_rst_n !== 1'b1);
    cfg_ack_prev = cfg_ack;
    cfg_req_prev = cfg_req;
    cfg_we_prev = cfg_we;
    cfg_addr_prev = cfg_addr;
    cfg_rdata_prev = cfg_rdata;
    core_rst_n_prev = core_rst_n;
  end

  task automatic cfg_lock();
    while (cfg_busy) cfg_step();
    cfg_busy = 1'b1;
  endtask

  task automatic cfg_unlock();
    cfg_busy = 1'b0;
  endtask

  // One four-phase access. The caller holds the bus. With aligned set the request rises at this
  // cfg_clk edge, else at the next one.
  task automatic cfg_transfer(input bit aligned, input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    if (!aligned) cfg_step();
    else #(CFG_DRIVE_NS);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;

    waited = 0;
    do begin
      cfg_step();
      if (cfg_rst_n === 1'b1 && (address != ADDR_STATUS || core_rst_n === 1'b1)) waited++;
      if (waited > CFG_ACK_LIMIT) fail($sformatf("no cfg_ack for %s of address %02h", write ? "write" : "read", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;

    repeat (cfg_hold_cycles) cfg_step();
    cfg_req = 1'b0;
    waited = 0;
    do begin
      cfg_step();
      waited++;
      if (waited > CFG_ACK_LIMIT) fail($sformatf("cfg_ack stays high after cfg_req fell, address %02h", address));
    end while (cfg_ack !== 1'b0);

    // A write strobe on an idle bus must change nothing.
    cfg_we = 1'b1;
    cfg_addr = {7'h00, random_word(STREAM_BUS) % 2 == 1};
    cfg_wdata = random_word(STREAM_BUS);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_lock();
    cfg_transfer(1'b0, 1'b1, address, data, unused);
    cfg_unlock();
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_lock();
    cfg_transfer(1'b0, 1'b0, address, 32'h0, data);
    cfg_unlock();
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== value) fail($sformatf("%s: address %02h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic write_rank(input int rank);
    cfg_write(ADDR_CTRL, rank);
    cfg_expect(ADDR_CTRL, rank, "CTRL after write");
  endtask

  // STATUS CHECK
  bit status_active = 1'b0;

  task automatic check_status(input logic [31:0] value, input int lines, input int framing_low, input int framing_high,
                              input int exponent, input int busy, input string what);
    if (value[15:0] !== lines[15:0])
      fail($sformatf("%s: STATUS lines completed %0d, expected %0d", what, value[15:0], lines));
    if (value[23:16] < framing_low || value[23:16] > framing_high)
      fail($sformatf("%s: STATUS framing errors %0d, expected %0d", what, value[23:16], framing_high));
    if (exponent >= 0 && value[28:24] !== exponent[4:0])
      fail($sformatf("%s: STATUS exponent %0d, expected %0d", what, value[28:24], exponent));
    if (!status_ranks[value[30:29]])
      fail($sformatf("%s: STATUS rank %0d, expected %s", what, value[30:29], rank_list(status_ranks)));
    if (busy >= 0 && value[31] !== busy[0]) fail($sformatf("%s: STATUS busy %b, expected %0d", what, value[31], busy));
  endtask

  // The snapshot is taken after cfg_req rises and at least three cfg_clk periods before cfg_ack rises, so
  // framing errors later than that must not show.
  task automatic read_status(input int lines, input int exponent, input int busy, input string what);
    logic [31:0] value;
    int framing_before;
    int framing_latest;
    framing_before = framing_errors_model;
    cfg_read(ADDR_STATUS, value);
    framing_latest = framing_errors_at(cfg_ack_rise_ns - SNAPSHOT_GAP_NS);
    if (framing_latest < 0) fail("framing history does not reach back to the STATUS snapshot");
    check_status(value, lines, framing_before, framing_latest, exponent, busy, what);
  endtask

  initial begin
    status_item_t item;
    forever begin
      cfg_step();
      if (status_pending.size() != 0) begin
        status_active = 1'b1;
        item = status_pending[0];
        read_status(item.lines, exponents[item.line], -1,
                    $sformatf("after line %s", line_name(item.line)));
        void'(status_pending.pop_front());
        status_active = 1'b0;
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_core(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic start_line(input int line, input int ranks);
    iq_jobs.push_back(make_job(line, 0, SAMPLES, 1'b0));
    expected.push_back(make_expect(line, ranks, 1'b1, 1'b0));
  endtask

  task automatic wait_accepted(input int count);
    while (accepted_total < count) core_step();
  endtask

  task automatic wait_jobs();
    while (iq_jobs.size() != 0) core_step();
  endtask

  task automatic wait_idle();
    while (expected.size() != 0 || status_pending.size() != 0 || status_active) core_step();
  endtask

  task automatic set_watchdog(input int lines, input int extra);
    watchdog_cycles = core_cycles + lines * line_limit + extra + 20000;
  endtask

  task automatic assert_core_reset();
    #(0.37 * core_period_ns);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset(input int cycles);
    wait_core(cycles);
    #(0.41 * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  // POWER-ON RESET AND IDENTITY
  task automatic power_on();
    logic [31:0] id;
    wait_core(10);
    #(0.41 * core_period_ns);
    core_rst_n = 1'b1;
    while (cfg_reset_edges < 4) cfg_step();
    #(11.9);
    cfg_rst_n = 1'b1;
    wait_core(4);
    bm_auto = 1'b1;

    cfg_read(ADDR_ID, id);
    if (id[31:16] !== 16'hcfd0 || id[7:0] !== ID_VERSION) fail($sformatf("ID reads %08h", id));
    lanes = id[15:8];
    if (lanes < 1 || lanes > 3) fail($sformatf("ID gives %0d lanes", lanes));
    line_limit = (2 * TWO_LANE_BUDGET) / lanes;
    $display("FIGURE lanes %0d", lanes);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int lines[4] = '{LINE_FLOW, LINE_FLOW_REVERSE, LINE_RANDOM, LINE_FLOW};
    int period;
    int longest = 0;
    write_rank(2);
    set_watchdog(5, 0);
    foreach (lines[index]) start_line(lines[index], rank_mask(2));
    wait_idle();

    // the first line loads alone, so the steady state starts with the second
    for (int index = 1; index < 4; index++) begin
      period = $rtoi((first_result_ns[index] - first_result_ns[index - 1]) / core_period_ns + 0.5);
      $display("workload: %0d cycles from the first result of line %0d to that of line %0d", period, index, index + 1);
      if (index >= 2 && period > longest) longest = period;
    end
    $display("FIGURE line_cycles %0d", longest);
    if (longest > line_limit) fail($sformatf("line takes %0d cycles, budget %0d at %0d lanes", longest, line_limit, lanes));
  endtask

  // PASS-THROUGH
  task automatic run_passthrough();
    logic [31:0] status;
    bm_auto = 1'b0;
    bm_scramble = 1'b1;
    set_watchdog(0, 0);
    repeat (4) bm_send(1'b0);

    // isolated beats
    repeat (24) begin
      bm_send(1'b1);
      repeat (random_range(STREAM_SEQUENCE, 3, 9)) bm_send(1'b0);
    end

    // random gaps
    repeat (300) bm_send(random_range(STREAM_SEQUENCE, 0, 1) == 1);

    // bursts and burst ends
    repeat (24) begin
      repeat (random_range(STREAM_SEQUENCE, 2, 16)) bm_send(1'b1);
      repeat (random_range(STREAM_SEQUENCE, 1, 4)) bm_send(1'b0);
    end
    repeat (16) begin
      bm_send(1'b1);
      bm_send(1'b0);
    end

    // Beats run in every cycle through a core reset and past its end. The reset is long enough for
    // a STATUS read raised in it to have crossed both ways, so an early answer shows.
    fork
      begin
        repeat (120) bm_send(1'b1);
        bm_send(1'b0);
      end
      begin
        wait_core(6);
        cfg_lock();
        assert_core_reset();
        fork
          cfg_transfer(1'b0, 1'b0, ADDR_STATUS, 32'h0, status);
          release_core_reset(100);
        join
        cfg_unlock();
        if (status !== 32'h0) fail($sformatf("STATUS reads %08h after a core reset with no traffic", status));
      end
    join
    repeat (20) begin
      bm_send(1'b1);
      repeat (random_range(STREAM_SEQUENCE, 3, 6)) bm_send(1'b0);
    end
    repeat (8) bm_send(1'b0);
  endtask

  // RANKS AND DEGENERATE LINES
  task automatic run_rank(input int rank);
    int lines[7];
    lines = '{LINE_POWER, LINE_ZERO, LINE_DIAG_24, LINE_CONSTANT, LINE_DIAG_32, LINE_ALTERNATING, LINE_ROUND_TIE};
    if (rank == 1) lines[0] = LINE_CLUTTER_60DB;
    if (rank == 2) lines[0] = LINE_TONE;

    // rank 0 relies on the reset value of CTRL, and rank 2 is written as 3
    if (rank == 0) cfg_expect(ADDR_CTRL, 0, "CTRL after reset");
    else write_rank(rank == 2 ? 3 : 1);
    set_watchdog(8, 0);
    foreach (lines[index]) start_line(lines[index], rank_mask(rank));
    wait_idle();
  endtask

  // STALLS
  task automatic run_stalls();
    int lines[4] = '{LINE_FLOW_REVERSE, LINE_POWER, LINE_RANDOM, LINE_DIAG_24};
    int first;
    write_rank(2);
    set_watchdog(3, 60000);
    iq_gap_percent = 35;
    iq_long_gap_per_10k = 20;
    ready_random = 1'b1;
    ready_low_percent = 30;
    ready_long_per_10k = 3;
    first = 2 * ((seed + 1) % 2);
    start_line(lines[first], rank_mask(2));
    start_line(lines[first + 1], rank_mask(2));

    // one long stop early in the first line backs the design up for certain
    while (!(lines_checked == 0 && gate_index >= ((seed % 2 == 0) ? 1 : 5))) core_step();
    ready_force_low = 3000;
    wait_idle();
    ready_random = 1'b0;
    iq_gap_percent = 0;
    iq_long_gap_per_10k = 0;
    $display("stalls: %0d cycles with a result refused, longest %0d, %0d cycles with a sample refused",
             result_stall_cycles, result_stall_longest, iq_blocked_cycles);
    $display("stalls: %0d cycles from the first result of line 1 to that of line 2",
             $rtoi((first_result_ns[1] - first_result_ns[0]) / core_period_ns + 0.5));
  endtask

  // CORE RESET
  task automatic run_core_reset();
    logic [31:0] status;
    int target;
    write_rank(1);
    set_watchdog(5, 0);

    // a framing error in front of the first line
    iq_jobs.push_back(make_job(LINE_TONE, 0, 100, 1'b0));
    start_line(LINE_TONE, rank_mask(1));
    iq_jobs.push_back(make_job(LINE_FLOW, 0, SAMPLES, 1'b0));
    expected.push_back(make_expect(LINE_FLOW, rank_mask(1), 1'b0, 1'b1));

    // the reset hits while the second line streams its results
    while (!(lines_checked == 1 && gate_index >= 1)) core_step();
    wait_core(200);
    target = accepted_total + 1000;
    iq_jobs.push_back(make_job(LINE_RANDOM, 0, SAMPLES, 1'b0));
    cfg_lock();
    wait_accepted(target);
    bm_rate_percent = 100;
    assert_core_reset();
    if (expected.size() != 1 || !expected[0].truncatable || gate_index == 0)
      fail("core reset came outside the second line's results");
    $display("core_reset: reset after sample 1000 of the third line, %0d results of the second line out", gate_index);
    expected.delete();
    gate_index = 0;
    start_line(LINE_FLOW_REVERSE, rank_mask(1));
    release_core_reset(7);
    fork
      begin
        wait_core(4);
        bm_rate_percent = 12;
      end
    join_none
    cfg_transfer(1'b0, 1'b0, ADDR_STATUS, 32'h0, status);
    cfg_unlock();
    check_status(status, 0, 0, 0, -1, -1, "first cycle after core reset");
    wait_idle();

    // Rank-2 lines, each loaded with processing idle, are cut by a reset in the cycle their processing
    // starts, in the covariance phase and in the eigen phase (in its first deflation pass at LANES = 1).
    write_rank(2);
    set_watchdog(7, 0);
    reset_after_load(LINE_DIAG_24, START_EDGES, 0, -1, "at the line start");
    reset_after_load(LINE_RANDOM, START_EDGES + COV_RESET_EDGES / lanes, START_EDGES + COV_STATUS_EDGES / lanes, 0,
                     "in the covariance phase");
    reset_after_load(LINE_TONE, START_EDGES + EIGEN_RESET_EDGES / lanes, START_EDGES + EIGEN_STATUS_EDGES / lanes,
                     exponents[LINE_TONE], "in the eigen phase");
    start_line(LINE_FLOW, rank_mask(2));
    start_line(LINE_CLUTTER_60DB, rank_mask(2));
    wait_idle();
  endtask

  // Loads a line alone and resets the core a given number of edges after its last sample. A STATUS read
  // before the reset checks that the line is being processed, with the exponent given.
  task automatic reset_after_load(input int line, input int reset_edges, input int status_edges, input int exponent,
                                  input string where);
    int loaded;
    loaded = lines_loaded;
    iq_jobs.push_back(make_job(line, 0, SAMPLES, 1'b0));
    while (lines_loaded == loaded) core_step();
    if (status_edges > 0) begin
      while ($realtime < line_loaded_ns + (status_edges - 0.5) * core_period_ns) core_step();
      read_status(lines_since_reset, exponent, 1, $sformatf("STATUS before a core reset %s", where));
    end
    while ($realtime < line_loaded_ns + (reset_edges - 0.5) * core_period_ns) core_step();
    assert_core_reset();
    $display("core_reset: reset %0d core cycles after the last sample of line %s, %s", reset_edges, line_name(line),
             where);
    release_core_reset(7);
  endtask

  // CFG RESET
  task automatic cfg_reset_pulse(input int cycles);
    @(posedge cfg_clk);
    #(7.3);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(11.9);
    cfg_rst_n = 1'b1;
  endtask

  task automatic run_cfg_reset();
    logic [31:0] data;
    cfg_write(ADDR_SCRATCH, 32'h1357_9bdf);
    write_rank(1);
    set_watchdog(4, 0);
    start_line(LINE_TONE, rank_mask(1));
    start_line(LINE_FLOW_REVERSE, rank_mask(0));
    start_line(LINE_CLUTTER_60DB, rank_mask(0));

    // after one rank write, with a request still high when the reset ends
    wait_accepted(SAMPLES + 1500);
    cfg_lock();
    fork
      cfg_reset_pulse(3);
      begin
        @(negedge cfg_rst_n);
        cfg_transfer(1'b0, 1'b0, ADDR_CTRL, 32'h0, data);
      end
    join
    if (data !== 32'h0) fail($sformatf("CTRL reads %08h after cfg reset", data));
    cfg_transfer(1'b0, 1'b0, ADDR_SCRATCH, 32'h0, data);
    if (data !== 32'h0) fail($sformatf("SCRATCH reads %08h after cfg reset", data));
    cfg_unlock();

    // after two rank writes, with a read in the first cycle after the reset
    wait_accepted(2 * SAMPLES + 1000);
    cfg_write(ADDR_CTRL, 1);
    cfg_write(ADDR_CTRL, 2);
    cfg_expect(ADDR_CTRL, 2, "CTRL after two writes");
    cfg_lock();
    cfg_reset_pulse(2);
    cfg_transfer(1'b0, 1'b0, ADDR_CTRL, 32'h0, data);
    cfg_unlock();
    if (data !== 32'h0) fail($sformatf("CTRL reads %08h after cfg reset", data));

    // while a read is acknowledged, with its request dropped inside the reset
    cfg_lock();
    cfg_hold_cycles = 2;
    fork
      cfg_transfer(1'b0, 1'b0, ADDR_SCRATCH, 32'h0, data);
      begin
        @(posedge cfg_ack);
        @(posedge cfg_clk);
        #(7.3);
        if (cfg_ack !== 1'b1) fail("cfg_ack fell before the cfg reset");
        cfg_rst_n = 1'b0;
        repeat (2) @(posedge cfg_clk);
        #(11.9);
        cfg_rst_n = 1'b1;
      end
    join
    cfg_hold_cycles = 0;
    cfg_unlock();
    if (data !== 32'h0) fail($sformatf("SCRATCH reads %08h after cfg reset", data));
    wait_idle();
  endtask

  // RANK WRITE ACROSS A LINE START
  real write_latency_ns = 0.0;

  task automatic planned_rank_write(input real request_ns, input int rank, output real edge_ns, output real ack_ns);
    logic [31:0] unused;
    cfg_lock();
    @(posedge cfg_clk);
    while ($realtime < request_ns - 0.001) @(posedge cfg_clk);
    edge_ns = $realtime;
    cfg_transfer(1'b1, 1'b1, ADDR_CTRL, rank, unused);
    ack_ns = cfg_ack_rise_ns;
    cfg_unlock();
  endtask

  task automatic run_rank_move();
    int lines[5] = '{LINE_FLOW, LINE_RANDOM, LINE_FLOW_REVERSE, LINE_TONE, LINE_CLUTTER_60DB};
    // acknowledge times after the last sample, in core cycles, on both sides of the copy edge
    real offsets[10] = '{-3.5, -0.5, 2.5, 5.5, 8.5, 10.5, 12.5, 13.5, 14.5, 17.5};
    int current = 2;
    int next;
    int line;
    int edges;
    real reference_ns;
    real request_ns;
    real edge_ns;
    real ack_ns;
    real offset;
    real switch_cycles;
    real phase;
    int ranks;

    // the first write gives the latency from request to acknowledge
    planned_rank_write(0.0, 2, edge_ns, ack_ns);
    write_latency_ns = ack_ns - edge_ns;
    switch_cycles = real'(FETCH_RAISE_EDGES) + 2.0 * CFG_PERIOD_NS / core_period_ns;
    $display("rank_move: a write applies to the line when acknowledged up to %0.2f core cycles after its last sample",
             switch_cycles);
    set_watchdog(13, 0);

    iq_jobs.push_back(make_job(lines[0], 0, SAMPLES - 1, 1'b0));
    wait_jobs();
    for (int step = 0; step < 12; step++) begin
      line = lines[step % 5];
      next = 3 - current;
      wait_idle();
      wait_jobs();
      core_step();
      iq_hold = 1'b1;
      wait_core(2);
      iq_jobs.push_back(make_job(line, SAMPLES - 1, 1, 1'b0));
      wait_core(20);

      if (step < 10) begin
        // The acknowledge is placed half a core cycle off the grid, so that the offset is never a tie.
        @(posedge core_clk);
        reference_ns = $realtime;
        request_ns = CFG_OFFSET_NS + CFG_PERIOD_NS * $rtoi((reference_ns + 30.0 * core_period_ns - CFG_OFFSET_NS) /
                                                           CFG_PERIOD_NS + 1.0);
        phase = (request_ns + write_latency_ns - reference_ns) / core_period_ns;
        while (phase - $rtoi(phase) < 0.4 || phase - $rtoi(phase) >= 0.6) begin
          request_ns += CFG_PERIOD_NS;
          phase = (request_ns + write_latency_ns - reference_ns) / core_period_ns;
        end
        edges = $rtoi(phase - offsets[step] + 0.5);
        fork
          planned_rank_write(request_ns, next, edge_ns, ack_ns);
          begin
            wait_core(edges - 3);
            core_step();
            iq_hold = 1'b0;
          end
        join
        while (lines_loaded != step + 1) core_step();
        offset = (ack_ns - line_loaded_ns) / core_period_ns;
        if (offset < switch_cycles - SWITCH_MARGIN_NS / core_period_ns) ranks = rank_mask(next);
        else if (offset > switch_cycles + SWITCH_MARGIN_NS / core_period_ns) ranks = rank_mask(current);
        else ranks = rank_mask(next) | rank_mask(current);
        $display("rank_move: step %0d, CTRL %0d -> %0d acknowledged %0.2f core cycles after the last sample", step,
                 current, next, offset);
      end else if (step == 10) begin
        core_step();
        iq_hold = 1'b0;
        while (lines_loaded != step + 1) core_step();
        wait_core(FETCH_MARGIN);
        cfg_write(ADDR_CTRL, next);
        ranks = rank_mask(current);
        $display("rank_move: step %0d, CTRL %0d -> %0d written %0d core cycles after the last sample", step, current,
                 next, FETCH_MARGIN);
      end else begin
        core_step();
        iq_hold = 1'b0;
        while (lines_loaded != step + 1) core_step();
        ranks = rank_mask(current);
        $display("rank_move: step %0d, CTRL stays %0d", step, current);
      end
      expected.push_back(make_expect(line, ranks, 1'b1, 1'b0));
      if (step < 11) begin
        current = next;
        iq_jobs.push_back(make_job(lines[(step + 1) % 5], 0, SAMPLES - 1, 1'b0));
      end
    end
    wait_idle();
    foreach (ranks_seen[index]) $display("rank_move: line %0d ran at rank %0d", index + 1, ranks_seen[index]);
  endtask

  // RANK IN STATUS
  // Loads a line up to its last sample with CTRL at 3, then plans a write of 1 whose acknowledge lands
  // the given fraction of a core cycle after the copy point, inside the window where either rank is right.
  task automatic rank_status_step(input int line, input real shift_low, input real shift_high, input real switch_cycles);
    int loaded;
    int edges;
    real reference_ns;
    real request_ns;
    real edge_ns;
    real ack_ns;
    real phase;
    real shift;
    real offset;
    int ranks;

    wait_idle();
    write_rank(3);
    loaded = lines_loaded;
    iq_jobs.push_back(make_job(line, 0, SAMPLES - 1, 1'b0));
    wait_jobs();
    core_step();
    iq_hold = 1'b1;
    wait_core(2);
    iq_jobs.push_back(make_job(line, SAMPLES - 1, 1, 1'b0));
    wait_core(20);

    @(posedge core_clk);
    reference_ns = $realtime;
    request_ns = CFG_OFFSET_NS + CFG_PERIOD_NS * $rtoi((reference_ns + 30.0 * core_period_ns - CFG_OFFSET_NS) /
                                                       CFG_PERIOD_NS + 1.0);
    phase = (request_ns + write_latency_ns - reference_ns) / core_period_ns;
    shift = phase - switch_cycles - $rtoi(phase - switch_cycles + 0.5);
    while (shift < shift_low || shift > shift_high) begin
      request_ns += CFG_PERIOD_NS;
      phase = (request_ns + write_latency_ns - reference_ns) / core_period_ns;
      shift = phase - switch_cycles - $rtoi(phase - switch_cycles + 0.5);
    end
    edges = $rtoi(phase - switch_cycles - shift + 0.5);
    fork
      planned_rank_write(request_ns, 1, edge_ns, ack_ns);
      begin
        wait_core(edges - 3);
        core_step();
        iq_hold = 1'b0;
      end
    join
    while (lines_loaded == loaded) core_step();

    offset = (ack_ns - line_loaded_ns) / core_period_ns;
    if (offset < switch_cycles - SWITCH_MARGIN_NS / core_period_ns) ranks = rank_mask(1);
    else if (offset > switch_cycles + SWITCH_MARGIN_NS / core_period_ns) ranks = rank_mask(3);
    else ranks = rank_mask(1) | rank_mask(3);
    if (ranks != (rank_mask(1) | rank_mask(3))) fail("the CTRL write landed outside the copy window");
    $display("rank_status: line %s, CTRL 3 -> 1 acknowledged %0.3f ns from the copy point", line_name(line),
             (offset - switch_cycles) * core_period_ns);
    expected.push_back(make_expect(line, ranks, 1'b1, 1'b0));

    // the rank already taken for this line must not show before the line completes
    while ($realtime < line_loaded_ns + (START_EDGES + EIGEN_STATUS_EDGES / lanes - 0.5) * core_period_ns) core_step();
    read_status(lines_since_reset, exponents[line], 1, "STATUS early in the eigen phase");
  endtask

  task automatic run_rank_status();
    int lines[4] = '{LINE_FLOW, LINE_RANDOM, LINE_CLUTTER_60DB, LINE_FLOW_REVERSE};
    real edge_ns;
    real ack_ns;
    real switch_cycles;
    int first;

    // rank 3 runs and reads back as rank 2
    write_rank(3);
    set_watchdog(8, 10000);
    start_line(LINE_CLUTTER_60DB, rank_mask(3));
    start_line(LINE_TONE, rank_mask(3));
    wait_idle();
    wait_core(300);
    read_status(2, exponents[LINE_TONE], 0, "STATUS after two lines at CTRL 3");

    // a core reset clears the rank with the count
    assert_core_reset();
    release_core_reset(7);
    read_status(0, 0, 0, "STATUS after a core reset");

    // CTRL moves from 3 to 1 just before and just after the copy point
    planned_rank_write(0.0, 3, edge_ns, ack_ns);
    write_latency_ns = ack_ns - edge_ns;
    switch_cycles = real'(FETCH_RAISE_EDGES) + 2.0 * CFG_PERIOD_NS / core_period_ns;
    first = ranks_seen.size();
    foreach (lines[index]) begin
      if (index % 2 == 0) rank_status_step(lines[index], -0.07, -0.01, switch_cycles);
      else rank_status_step(lines[index], 0.01, 0.07, switch_cycles);
    end
    wait_idle();
    for (int index = first; index < ranks_seen.size(); index++)
      $display("rank_status: line %0d ran at rank %0d", index + 1, ranks_seen[index]);
  endtask

  // REGISTERS
  function automatic bit listed(input logic [7:0] addresses[$], input logic [7:0] address);
    foreach (addresses[index]) begin
      if (addresses[index] == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_regs();
    logic [7:0] mapped[4] = '{ADDR_CTRL, ADDR_SCRATCH, ADDR_ID, ADDR_STATUS};
    logic [7:0] unmapped[$];
    logic [7:0] address;
    logic [31:0] id;
    logic [31:0] pattern;
    int target;
    set_watchdog(4, 0);

    // reset values
    read_status(0, 0, 0, "STATUS after reset");
    cfg_expect(ADDR_CTRL, 0, "CTRL after reset");
    cfg_expect(ADDR_SCRATCH, 0, "SCRATCH after reset");

    // scratch bits
    for (int index = 0; index < 32; index++) begin
      cfg_write(ADDR_SCRATCH, 32'h1 << index);
      cfg_expect(ADDR_SCRATCH, 32'h1 << index, "SCRATCH walking one");
    end
    foreach (mapped[index]) begin
      pattern = random_word(STREAM_SEQUENCE);
      cfg_write(ADDR_SCRATCH, pattern);
      cfg_expect(ADDR_SCRATCH, pattern, "SCRATCH pattern");
      cfg_write(ADDR_SCRATCH, ~pattern);
      cfg_expect(ADDR_SCRATCH, ~pattern, "SCRATCH pattern");
    end

    // rank field, with reserved bits reading 0
    for (int rank = 0; rank < 4; rank++) write_rank(rank);
    cfg_write(ADDR_CTRL, 32'hffff_fffd);
    cfg_expect(ADDR_CTRL, 32'h1, "CTRL reserved bits");

    // read-only registers ignore writes
    cfg_read(ADDR_ID, id);
    cfg_write(ADDR_ID, ~id);
    cfg_expect(ADDR_ID, id, "ID after a write");
    cfg_write(ADDR_STATUS, 32'hffff_ffff);
    read_status(0, 0, 0, "STATUS after a write");

    // unmapped neighbours of every mapped address
    foreach (mapped[index]) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        address = mapped[index] ^ (8'h1 << bit_index);
        if (!(address inside {ADDR_CTRL, ADDR_SCRATCH, ADDR_ID, ADDR_STATUS}) && !listed(unmapped, address))
          unmapped.push_back(address);
      end
    end
    unmapped.push_back(8'hff);
    cfg_write(ADDR_SCRATCH, 32'h6b1d_03c5);
    write_rank(1);
    foreach (unmapped[index]) begin
      cfg_write(unmapped[index], 32'hffff_ffff ^ unmapped[index]);
      cfg_expect(unmapped[index], 32'h0, "unmapped address");
    end
    cfg_expect(ADDR_SCRATCH, 32'h6b1d_03c5, "SCRATCH after unmapped writes");
    cfg_expect(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    cfg_expect(ADDR_ID, id, "ID after unmapped writes");

    // a request held long after its acknowledge
    cfg_hold_cycles = 12;
    cfg_expect(ADDR_SCRATCH, 32'h6b1d_03c5, "SCRATCH with a long request");
    cfg_write(ADDR_SCRATCH, 32'h0f1e_2d3c);
    cfg_hold_cycles = 0;
    cfg_expect(ADDR_SCRATCH, 32'h0f1e_2d3c, "SCRATCH after a long write request");

    // a misplaced iq_first restarts the line
    iq_jobs.push_back(make_job(LINE_FLOW, 0, 500, 1'b0));
    start_line(LINE_DIAG_32, rank_mask(1));
    while (lines_loaded != 1) core_step();
    if (framing_errors_model != 1) fail("bench framing model disagrees with the sequence");
    wait_core(5000);
    read_status(0, -1, 1, "STATUS while a line is processed");

    // iq_first on every sample saturates the count, and a STATUS read inside the burst shows when its
    // snapshot is taken
    target = accepted_total + 40;
    iq_jobs.push_back(make_job(LINE_POWER, 0, 254, 1'b1));
    wait_accepted(target);
    read_status(0, -1, 1, "STATUS during framing errors");
    if (iq_jobs.size() == 0) fail("the framing errors ended before the STATUS read");
    wait_jobs();
    if (framing_errors_model != 254) fail("bench framing model disagrees with the sequence");
    read_status(0, -1, 1, "STATUS after 254 framing errors");
    iq_jobs.push_back(make_job(LINE_POWER, 0, 3, 1'b1));
    wait_jobs();
    if (framing_errors_model != 255) fail("bench framing model disagrees with the sequence");
    read_status(0, -1, -1, "STATUS after 257 framing errors");
    iq_jobs.push_back(make_job(LINE_POWER, 1, SAMPLES - 1, 1'b0));
    expected.push_back(make_expect(LINE_POWER, rank_mask(1), 1'b1, 1'b0));
    wait_idle();
    wait_core(300);
    read_status(2, exponents[LINE_POWER], 0, "STATUS when idle");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    foreach (random_state[stream]) begin
      random_state[stream] = random_state[stream] ^ (32'h9e37_79b9 * seed);
      if (random_state[stream] == 0) random_state[stream] = 32'h1;
    end
    power_on();

    case (test_name)
      "workload": run_workload();
      "passthrough": run_passthrough();
      "rank0": run_rank(0);
      "rank1": run_rank(1);
      "rank2": run_rank(2);
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "rank_move": run_rank_move();
      "regs": run_regs();
      "rank_status": run_rank_status();
      default: fail("unknown test");
    endcase

    wait_idle();
    wait_core(300);
    if (iq_jobs.size() != 0) fail("samples left unsent");
    if (bm_beats != 0) begin
      if (bm_latency_min != bm_latency_max) fail($sformatf("pass-through latency from %0d to %0d cycles", bm_latency_min,
                                                           bm_latency_max));
      $display("FIGURE bm_latency_cycles %0d", bm_latency_min);
    end
    $display("FIGURE cycles %0d", core_cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
