`timescale 1ns/1ps

module hull_eq_tb;

  // CASE FILES
  localparam int MAX_BURSTS = 256;
  localparam int BURST_WORDS = 192;
  localparam int CASE_WORDS = 8 + BURST_WORDS * MAX_BURSTS;
  localparam int MAX_BEATS = 160;
  localparam int SOFT_BEATS = 15;
  localparam int SOFT_BITS = 116;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_FRAMING = 1;
  localparam int KIND_DISCARDED = 2;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] AVERAGING_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] BURSTS_IN_ADDRESS = 12'h010;
  localparam logic [11:0] BURSTS_OUT_ADDRESS = 12'h014;
  localparam logic [11:0] FRAMING_ADDRESS = 12'h018;
  localparam logic [11:0] DISCARDED_ADDRESS = 12'h01C;
  localparam logic [11:0] TSC_ADDRESS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4845_5131;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
  localparam logic [31:0] AVERAGING_RESET = 32'h0000_0033;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0007;
  localparam logic [31:0] AVERAGING_MASK = 32'h0000_0077;
  localparam logic [31:0] TSC_MASK = 32'h03FF_FFFF;

  localparam logic [25:0] DEFAULT_TSC [8] = '{
    26'b00100101110000100010010111,
    26'b00101101110111100010110111,
    26'b01000011101110100100001110,
    26'b01000111101101000100011110,
    26'b00011010111001000001101011,
    26'b01001110101100000100111010,
    26'b10100111110110001010011111,
    26'b11101111000100101110111100
  };

  // PROTOCOL LIMITS
  localparam int APB_CYCLES = 2;                          // one wait state
  localparam int TRANSFER_PCLK = 16;
  localparam int HELD_CYCLES = APB_CYCLES + TRANSFER_PCLK;
  localparam int FIRST_ACCESS_CYCLES = HELD_CYCLES + 6;   // reset synchronizer and delayed clear
  localparam int CLEAR_CYCLES = 256;
  localparam int INTERVAL_LIMIT = 1600;
  localparam int STALL_CYCLES = 8000;
  localparam real COPY_AGE_NS = 1100.0;
  localparam real DRIVE_DELAY_NS = 1.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  localparam int POINT_INPUT = 0;
  localparam int POINT_OUTPUT = 1;
  localparam int POINT_TRANSFER = 2;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        rx_valid = 1'b0;
  logic        rx_ready;
  logic        rx_last = 1'b0;
  logic [11:0] rx_i0 = '0;
  logic [11:0] rx_q0 = '0;
  logic [11:0] rx_i1 = '0;
  logic [11:0] rx_q1 = '0;
  logic [4:0]  rx_carrier = '0;
  logic [2:0]  rx_slot = '0;
  logic [2:0]  rx_tsc = '0;

  logic        sb_valid;
  logic        sb_ready = 1'b0;
  logic        sb_first;
  logic        sb_last;
  logic [47:0] sb_soft;
  logic [4:0]  sb_carrier;
  logic [2:0]  sb_slot;
  logic [3:0]  sb_timing;
  logic [7:0]  sb_snr;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hull_eq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_last     (rx_last),
    .rx_i0       (rx_i0),
    .rx_q0       (rx_q0),
    .rx_i1       (rx_i1),
    .rx_q1       (rx_q1),
    .rx_carrier  (rx_carrier),
    .rx_slot     (rx_slot),
    .rx_tsc      (rx_tsc),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sb_first    (sb_first),
    .sb_last     (sb_last),
    .sb_soft     (sb_soft),
    .sb_carrier  (sb_carrier),
    .sb_slot     (sb_slot),
    .sb_timing   (sb_timing),
    .sb_snr      (sb_snr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  wire [69:0] sb_payload = {sb_first, sb_last, sb_soft, sb_carrier, sb_slot, sb_timing, sb_snr};

  // RUN SETTINGS
  string test_name = "";
  string case_folder = "tests/cases";
  real   clk_period = 12.82;
  real   pclk_period = 25.0;
  real   pclk_phase = 3.3;
  int    seed = 1;
  int    sweep_step = 1;
  longint watchdog_cycles = 3000000;

  // RESULTS
  int     failures = 0;
  bit     checks_on = 1'b0;
  longint cycle = 0;
  longint progress_cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    if (failures == 25) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // CASE DATA
  logic [63:0] case_words [CASE_WORDS];
  int          case_bursts = 0;
  int          case_id = 0;
  string       case_names [$];
  logic [25:0] model_code [8];
  bit [255:0]  context_valid = '0;     // contexts with a valid record

  function automatic logic [63:0] case_word(int burst, int offset);
    return case_words[8 + BURST_WORDS * burst + offset];
  endfunction

  function automatic logic [63:0] case_header(int burst);
    return case_words[8 + BURST_WORDS * burst];
  endfunction

  function automatic int burst_kind(int burst);
    logic [63:0] header;
    header = case_header(burst);
    return int'(header[27:24]);
  endfunction

  function automatic int burst_beats(int burst);
    logic [63:0] header;
    header = case_header(burst);
    return int'(header[23:16]);
  endfunction

  task automatic load_case(string name);
    string path;
    logic [63:0] header;
    logic [63:0] meta;
    logic [63:0] limit;

    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = '0;
    path = {case_folder, "/", name, ".hex"};
    $readmemh(path, case_words);
    case_bursts = int'(case_words[0][15:0]);
    case_names.push_back(name);
    case_id = case_names.size() - 1;
    for (int index = 0; index < 8; index++)
      model_code[index] = DEFAULT_TSC[index];
    context_valid = '0;
    if (case_bursts < 1 || case_bursts > MAX_BURSTS) begin
      fail($sformatf("%s holds %0d bursts, expected 1 to %0d", path, case_bursts, MAX_BURSTS));
      case_bursts = 0;
      return;
    end

    // the format is checked here so that a damaged file fails loudly
    for (int burst = 0; burst < case_bursts; burst++) begin
      header = case_header(burst);
      meta = case_word(burst, 176);
      limit = case_word(burst, 179);
      if (header[23:16] == 0 || header[23:16] > MAX_BEATS || header[27:24] > KIND_DISCARDED)
        fail($sformatf("%s burst %0d: bad header %016h", name, burst, header));
      if ((header[27:24] == KIND_NORMAL) != meta[24])
        fail($sformatf("%s burst %0d: kind %0d disagrees with the output flag", name, burst, header[27:24]));
      if (limit[63:17] != 0
          || (limit[16] && (header[27:24] != KIND_NORMAL || $signed(limit[15:8]) < -4 || $signed(limit[15:8]) > 4)))
        fail($sformatf("%s burst %0d: bad limit word %016h", name, burst, limit));
    end
    $display("case %s: %0d bursts", name, case_bursts);
  endtask

  // EXPECTED OUTPUT
  typedef struct packed {
    logic [SOFT_BEATS-1:0][47:0] soft_words;
    logic [4:0]            carrier;
    logic [2:0]            slot;
    logic [3:0]            timing;
    logic [7:0]            snr;
    logic [SOFT_BITS-1:0]  bits;
    logic [7:0]            limit;
    logic signed [7:0]     true_timing;
    logic                  timing_checked;   // reported timing must equal the true one
    logic [15:0]           burst;
    logic [7:0]            file;
  } expected_t;

  expected_t expected_queue [$];

  function automatic expected_t make_expected(int burst);
    expected_t expected;
    logic [63:0] word;

    for (int beat = 0; beat < SOFT_BEATS; beat++) begin
      word = case_word(burst, 161 + beat);
      expected.soft_words[beat] = word[47:0];
    end
    word = case_word(burst, 176);
    expected.carrier = word[4:0];
    expected.slot = word[10:8];
    expected.timing = word[15:12];
    expected.snr = word[23:16];
    word = case_word(burst, 177);
    expected.bits[63:0] = word;
    word = case_word(burst, 178);
    expected.bits[115:64] = word[51:0];
    word = case_word(burst, 179);
    expected.limit = word[7:0];
    expected.true_timing = word[15:8];
    expected.timing_checked = word[16];
    expected.burst = 16'(burst);
    expected.file = 8'(case_id);
    return expected;
  endfunction

  function automatic string burst_name(logic [7:0] file, logic [15:0] burst);
    return $sformatf("%s burst %0d", case_names[file], burst);
  endfunction

  // REGISTER FILE AS THE BENCH KNOWS IT
  logic [31:0] rf_ctrl = CTRL_RESET;
  logic [31:0] rf_averaging = AVERAGING_RESET;
  logic [25:0] rf_tsc [8];
  logic [2:0]  code_register [8];      // model code index to the register that holds it

  task automatic registers_to_reset();
    rf_ctrl = CTRL_RESET;
    rf_averaging = AVERAGING_RESET;
    for (int index = 0; index < 8; index++) begin
      rf_tsc[index] = DEFAULT_TSC[index];
      code_register[index] = 3'(index);
    end
  endtask

  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address[11:2])
      10'h000: return ID_VALUE;
      10'h001: return rf_ctrl;
      10'h002: return rf_averaging;
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F:
        return {6'd0, rf_tsc[address[4:2]]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit is_config_register(logic [11:0] address);
    return address[11:2] == 10'h001 || address[11:2] == 10'h002 || address[11:5] == 7'h01;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address[11:2] < 10'h010;
  endfunction

  function automatic bit is_read_only(logic [11:0] address);
    return is_mapped(address) && !is_config_register(address);
  endfunction

  task automatic register_written(logic [11:0] address, logic [31:0] data);
    if (address[11:2] == 10'h001)
      rf_ctrl = data & CTRL_MASK;
    else if (address[11:2] == 10'h002)
      rf_averaging = data & AVERAGING_MASK;
    else if (address[11:5] == 7'h01)
      rf_tsc[address[4:2]] = data[25:0];
  endtask

  // COUNTS SINCE THE LAST CORE RESET
  int count_in = 0;
  int count_out = 0;
  int count_framing = 0;
  int count_discarded = 0;

  // RUN TOTALS
  int     run_inputs = 0;
  int     run_outputs = 0;
  longint last_cycles [$];
  int     held_writes = 0;
  int     held_most = 0;
  int     first_access_most = 0;
  int     ready_most = 0;
  int     ready_least = 1 << 20;
  int     ready_releases = 0;
  int     live_most = 0;

  // CLOCKS
  real core_low_ns = 102.57;   // minimum lengths, set from the periods below
  real apb_low_ns = 150.01;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_folder));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    pclk_phase = 1.7 + real'(random_below(1000)) * pclk_period / 1000.0;
    core_low_ns = (8.0 * clk_period > 4.0 * pclk_period ? 8.0 * clk_period : 4.0 * pclk_period) + 0.01;
    apb_low_ns = 6.0 * pclk_period + 0.01;
    registers_to_reset();

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  always @(posedge clk)
    cycle++;

  initial begin
    #1.0;
    checks_on = 1'b1;
  end

  // ROUTER
  int          router_plan [$];
  int          router_burst = -1;
  int          router_beat = 0;
  int          router_beats = 0;
  int          router_gap = 0;
  bit          router_gaps = 1'b0;
  bit          router_flush = 1'b0;
  logic [2:0]  router_map [8];

  task automatic input_finished(int burst);
    run_inputs++;
    case (burst_kind(burst))
      KIND_NORMAL: begin
        count_in++;
        expected_queue.push_back(make_expected(burst));
      end
      KIND_FRAMING: count_framing++;
      default: count_discarded++;
    endcase
  endtask

  always @(posedge clk) begin
    logic [63:0] word;

    if (router_flush) begin
      router_flush = 1'b0;
      router_burst = -1;
      router_gap = 0;
    end else if (rx_valid && rx_ready && router_burst >= 0) begin
      progress_cycle = cycle;
      router_beat++;
      if (router_beat == router_beats) begin
        input_finished(router_burst);
        router_burst = -1;
      end
      if (router_gaps && random_below(6) == 0)
        router_gap = 1 + random_below(3);
    end

    if (router_gap > 0) begin
      router_gap--;
    end else if (router_burst < 0 && router_plan.size() != 0) begin
      router_burst = router_plan.pop_front();
      router_beat = 0;
      router_beats = burst_beats(router_burst);
      for (int index = 0; index < 8; index++)
        router_map[index] = code_register[index];
    end

    if (router_gap == 0 && router_burst >= 0) begin
      word = case_word(router_burst, 1 + router_beat);
      rx_valid <= 1'b1;
      rx_i0 <= word[11:0];
      rx_q0 <= word[23:12];
      rx_i1 <= word[35:24];
      rx_q1 <= word[47:36];
      rx_carrier <= word[52:48];
      rx_slot <= word[55:53];
      rx_tsc <= router_map[word[58:56]];
      rx_last <= word[59];
    end else begin
      // idle lines carry noise, which the ingress must ignore
      word = {random_word(), random_word()};
      rx_valid <= 1'b0;
      rx_i0 <= word[11:0];
      rx_q0 <= word[23:12];
      rx_i1 <= word[35:24];
      rx_q1 <= word[47:36];
      rx_carrier <= word[52:48];
      rx_slot <= word[55:53];
      rx_tsc <= word[58:56];
      rx_last <= word[59];
    end
  end

  // DECODER
  int ready_mode = READY_ALWAYS;

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: sb_ready <= 1'b1;
      READY_RANDOM: sb_ready <= random_word() > 32'h7FFF_FFFF;
      default:      sb_ready <= 1'b0;
    endcase
  end

  // OUTPUT CHECKER
  expected_t out_expected;
  bit        out_active = 1'b0;
  int        out_beat = 0;
  int        out_bit_errors = 0;
  int        out_mismatches = 0;
  int        timing_checks = 0;
  bit        monitor_flush = 1'b0;

  task automatic output_beat();
    logic [47:0] expected_soft;
    string name;

    progress_cycle = cycle;
    if (out_active && sb_first) begin
      fail($sformatf("%s: sb_first again at beat %0d with no core reset",
                     burst_name(out_expected.file, out_expected.burst), out_beat));
      out_active = 1'b0;
    end
    if (!out_active) begin
      if (!sb_first)
        fail($sformatf("beat without sb_first while no burst is open (carrier %0d slot %0d)", sb_carrier, sb_slot));
      if (expected_queue.size() == 0) begin
        fail($sformatf("burst out (carrier %0d slot %0d timing %0d) with nothing expected", sb_carrier, sb_slot, sb_timing));
        return;
      end
      out_expected = expected_queue.pop_front();
      out_active = 1'b1;
      out_beat = 0;
      out_bit_errors = 0;
      out_mismatches = 0;
    end

    name = burst_name(out_expected.file, out_expected.burst);
    expected_soft = out_expected.soft_words[out_beat];
    if (sb_soft !== expected_soft || sb_carrier !== out_expected.carrier || sb_slot !== out_expected.slot
        || sb_timing !== out_expected.timing || sb_snr !== out_expected.snr) begin
      out_mismatches++;
      if (out_mismatches <= 2)
        fail($sformatf("%s beat %0d: expected soft %012h carrier %0d slot %0d timing %0d snr %0d, got soft %012h carrier %0d slot %0d timing %0d snr %0d",
                       name, out_beat, expected_soft, out_expected.carrier, out_expected.slot, out_expected.timing,
                       out_expected.snr, sb_soft, sb_carrier, sb_slot, sb_timing, sb_snr));
    end

    if (out_beat == 0 && out_expected.timing_checked) begin
      timing_checks++;
      if ($signed(sb_timing) != out_expected.true_timing)
        fail($sformatf("%s: timing expected %0d (the true offset), got %0d", name, out_expected.true_timing, $signed(sb_timing)));
    end

    // hard decisions against the transmitted bits
    for (int slot = 0; slot < 8; slot++) begin
      int index;
      index = out_beat * 8 + slot;
      if (index < SOFT_BITS && sb_soft[6 * slot + 5] != out_expected.bits[index])
        out_bit_errors++;
    end

    if (sb_last != (out_beat == SOFT_BEATS - 1))
      fail($sformatf("%s: sb_last is %0d on beat %0d", name, sb_last, out_beat));
    out_beat++;
    if (sb_last || out_beat == SOFT_BEATS) begin
      out_active = 1'b0;
      if (out_expected.limit != 8'd255 && out_bit_errors > int'(out_expected.limit))
        fail($sformatf("%s: %0d hard-decision errors, limit %0d", name, out_bit_errors, out_expected.limit));
      if (sb_last) begin
        count_out++;
        run_outputs++;
        last_cycles.push_back(cycle);
      end
    end
  endtask

  always @(posedge clk) begin
    if (monitor_flush) begin
      monitor_flush = 1'b0;
      out_active = 1'b0;
    end
    if (checks_on && sb_valid && sb_ready)
      output_beat();
  end

  // PROTOCOL ASSERTIONS
  int cycles_after_release = 1 << 20;
  bit ready_seen = 1'b1;

  // RESET TO READY
  // An edge of the other clock at the same instant counts as earlier, because the flops behind it
  // sample the value from before that instant.
  localparam int CLEAR_END_EDGE = 261;      // counted from the first edge that samples rst_n high
  localparam int REQUEST_PCLK_EDGES = 3;    // register file out of reset
  localparam int READY_CLK_EDGES = 6;

  real clear_end_time = -1.0;
  real request_time = -1.0;
  int  pclk_after_clear = 0;
  int  clk_after_request = 0;
  int  presetn_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycles_after_release = 0;
      ready_seen = 1'b0;
      clear_end_time = -1.0;
      request_time = -1.0;
      clk_after_request = 0;
    end else if (cycles_after_release < (1 << 20)) begin
      cycles_after_release++;
    end
    if (checks_on && rst_n && cycles_after_release <= CLEAR_CYCLES && (rx_ready || sb_valid))
      fail($sformatf("rx_ready or sb_valid high %0d cycles after rst_n release, during the statistics clear",
                     cycles_after_release));
    if (rst_n && cycles_after_release == (scan_mode ? CLEAR_END_EDGE - 2 : CLEAR_END_EDGE)) begin
      clear_end_time = $realtime;
      pclk_after_clear = 0;
    end
    if (rst_n && !ready_seen) begin
      if (request_time >= 0.0 && $realtime > request_time)
        clk_after_request++;
      if (clk_after_request == READY_CLK_EDGES || rx_ready) begin
        ready_seen = 1'b1;
        if (rx_ready !== 1'b1 || clk_after_request != READY_CLK_EDGES) begin
          fail($sformatf("rx_ready %0d at clk edge %0d after rst_n release, %0d edges after the transfer request (expected high at exactly %0d)",
                         rx_ready, cycles_after_release, clk_after_request, READY_CLK_EDGES));
        end else begin
          ready_most = cycles_after_release > ready_most ? cycles_after_release : ready_most;
          ready_least = cycles_after_release < ready_least ? cycles_after_release : ready_least;
          ready_releases++;
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_high_edges = 0;
      pclk_after_clear = 0;
    end else if (presetn_high_edges < (1 << 20)) begin
      presetn_high_edges++;
    end
    if (clear_end_time >= 0.0 && request_time < 0.0 && $realtime > clear_end_time
        && presetn_high_edges >= (scan_mode ? 1 : 3)) begin
      pclk_after_clear++;
      if (pclk_after_clear == REQUEST_PCLK_EDGES)
        request_time = $realtime;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                   sb_valid && !sb_ready |=> sb_valid && $stable(sb_payload))
    else fail("sb_valid fell or its beat changed before it was accepted");

  assert property (@(posedge clk) disable iff (!checks_on)
                   !rst_n |-> !sb_valid && !rx_ready)
    else fail("sb_valid or rx_ready high while rst_n is low");

  assert property (@(posedge pclk) disable iff (!checks_on)
                   !presetn |-> !apb_pready)
    else fail("apb_pready high while presetn is low");

  assert property (@(posedge clk) disable iff (!checks_on)
                   rx_valid && rx_ready |-> rst_n)
    else fail("rx beat accepted while the core is in reset");

  // unknown values on the control outputs
  always @(posedge clk) begin
    if (checks_on && rst_n && $isunknown({rx_ready, sb_valid}))
      fail("rx_ready or sb_valid unknown");
    if (checks_on && rst_n && sb_valid && $isunknown(sb_payload))
      fail("sb_* unknown while sb_valid is high");
  end

  always @(posedge pclk) begin
    if (checks_on && presetn && $isunknown(apb_pready))
      fail("apb_pready unknown");
    if (checks_on && apb_pready && $isunknown({apb_prdata, apb_pslverr}))
      fail("apb_prdata or apb_pslverr unknown while apb_pready is high");
  end

  // APB MASTER
  // One process makes every access, which keeps the bench small once Verilator has inlined its tasks.
  // An access starts at a rising edge of pclk and ends just after the edge that completes it. A
  // register file reset aborts it, as a reset bridge would. The bus is driven a hold time after each
  // edge, because Verilator lets a flop take a value that a resumed task assigns on its own edge.
  bit          apb_go = 1'b0;
  bit          apb_write;
  logic [11:0] apb_address;
  logic [31:0] apb_data;
  int          apb_most;             // access cycles allowed
  bit          apb_check;            // judge pslverr and wait states, and track the registers
  logic [31:0] apb_read_data;
  bit          apb_error;
  int          apb_cycles;
  bit          apb_aborted;

  initial begin
    bit expect_error;
    forever begin
      wait (apb_go);
      #(DRIVE_DELAY_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_write;
      apb_paddr = apb_address;
      apb_pwdata = apb_write ? apb_data : random_word();
      apb_read_data = '0;
      apb_error = 1'b0;
      apb_cycles = 0;
      apb_aborted = 1'b0;
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        apb_cycles++;
        if (!presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          apb_read_data = apb_prdata;
          apb_error = apb_pslverr;
          break;
        end
        if (apb_cycles > apb_most + 40) begin
          fail($sformatf("APB %s of %03h hangs with apb_pready low", apb_write ? "write" : "read", apb_address));
          apb_aborted = 1'b1;
          break;
        end
      end

      if (apb_check && !apb_aborted) begin
        expect_error = !is_mapped(apb_address) || (apb_write && is_read_only(apb_address));
        if (apb_error != expect_error)
          fail($sformatf("APB %s of %03h: pslverr %0d, expected %0d", apb_write ? "write" : "read", apb_address,
                         apb_error, expect_error));
        if (apb_cycles < APB_CYCLES || apb_cycles > apb_most)
          fail($sformatf("APB %s of %03h took %0d access cycles, expected %0d to %0d",
                         apb_write ? "write" : "read", apb_address, apb_cycles, APB_CYCLES, apb_most));
        if (apb_write && apb_cycles > APB_CYCLES)
          held_writes++;
        if (apb_write && apb_cycles > held_most)
          held_most = apb_cycles;
        if (apb_write && !expect_error)
          register_written(apb_address, apb_data);
      end

      #(DRIVE_DELAY_NS);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'(random_word());
      apb_paddr = 12'(random_word());
      apb_pwdata = random_word();
      apb_go = 1'b0;
    end
  end

  // Called at a rising edge of pclk.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int most_cycles, input bit check, output logic [31:0] read_data,
                            output bit aborted);
    apb_write = write;
    apb_address = address;
    apb_data = data;
    apb_most = most_cycles;
    apb_check = check;
    apb_go = 1'b1;
    wait (!apb_go);
    read_data = apb_read_data;
    aborted = apb_aborted;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output bit aborted);
    logic [31:0] unused;
    @(posedge pclk);
    apb_access(1'b1, address, data, is_config_register(address) ? HELD_CYCLES : APB_CYCLES, 1'b1, unused, aborted);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, output bit aborted);
    @(posedge pclk);
    apb_access(1'b0, address, '0, APB_CYCLES, 1'b1, value, aborted);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string where);
    logic [31:0] value;
    bit aborted;
    read_register(address, value, aborted);
    if (!aborted && value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", where, address, value, expected));
  endtask

  task automatic check_config_registers(string where);
    expect_register(ID_ADDRESS, ID_VALUE, where);
    expect_register(CTRL_ADDRESS, rf_ctrl, where);
    expect_register(AVERAGING_ADDRESS, rf_averaging, where);
    for (int index = 0; index < 8; index++)
      expect_register(TSC_ADDRESS + 12'(4 * index), {6'd0, rf_tsc[index]}, where);
  endtask

  // Polls STATUS until no configuration transfer is pending or running.
  task automatic wait_transfer_idle(string where);
    logic [31:0] status;
    bit aborted;
    for (int attempt = 0; attempt < 600; attempt++) begin
      read_register(STATUS_ADDRESS, status, aborted);
      if (!aborted && !status[1])
        return;
    end
    fail($sformatf("%s: STATUS.TRANSFER_BUSY stays high", where));
  endtask

  // CONFIGURATION PER BURST
  function automatic logic [7:0] used_codes(int burst);
    logic [7:0] used;
    logic [63:0] word;
    used = '0;
    for (int beat = 0; beat < burst_beats(burst); beat++) begin
      word = case_word(burst, 1 + beat);
      used[word[58:56]] = 1'b1;
    end
    return used;
  endfunction

  // CONTEXTS
  function automatic int context_of(int burst);
    logic [63:0] header;
    header = case_header(burst);
    return int'({header[4:0], header[10:8]});
  endfunction

  // The first burst of a context restarts its record, so AVG_ENABLE and both shifts cannot change it
  // and keep whatever the registers hold.
  function automatic logic [31:0] ctrl_for(int burst);
    logic [63:0] header;
    header = case_header(burst);
    return {29'd0, context_valid[context_of(burst)] ? header[34] : rf_ctrl[2], header[33], header[32]};
  endfunction

  function automatic logic [31:0] averaging_for(int burst);
    logic [63:0] header;
    header = case_header(burst);
    return context_valid[context_of(burst)] ? {25'd0, header[42:40], 1'b0, header[38:36]} : rf_averaging;
  endfunction

  function automatic bit config_ready(int burst);
    logic [63:0] header;
    logic [63:0] word;
    logic [7:0] used;
    header = case_header(burst);
    word = case_word(burst, 189);
    if (header[52] && model_code[header[50:48]] != word[25:0])
      return 1'b0;
    used = used_codes(burst);
    for (int index = 0; index < 8; index++)
      if (used[index] && rf_tsc[code_register[index]] != model_code[index])
        return 1'b0;
    return ctrl_for(burst) == rf_ctrl && averaging_for(burst) == rf_averaging;
  endfunction

  task automatic apply_config(int burst);
    logic [63:0] header;
    logic [63:0] word;
    logic [7:0] used;
    logic [31:0] value;
    bit changed;
    bit aborted;

    header = case_header(burst);
    changed = 1'b0;
    if (header[52]) begin
      word = case_word(burst, 189);
      model_code[header[50:48]] = word[25:0];
    end
    used = used_codes(burst);
    for (int index = 0; index < 8; index++) begin
      if (used[index] && rf_tsc[code_register[index]] != model_code[index]) begin
        write_register(TSC_ADDRESS + 12'(4 * code_register[index]), {6'd0, model_code[index]}, aborted);
        changed = 1'b1;
      end
    end
    value = ctrl_for(burst);
    if (value != rf_ctrl) begin
      write_register(CTRL_ADDRESS, value, aborted);
      changed = 1'b1;
    end
    value = averaging_for(burst);
    if (value != rf_averaging) begin
      write_register(AVERAGING_ADDRESS, value, aborted);
      changed = 1'b1;
    end
    if (changed)
      wait_transfer_idle($sformatf("before %s", burst_name(8'(case_id), 16'(burst))));
  endtask

  // Loads a random derangement of the current codes into the TSC registers, so that a core left
  // at its reset values decodes every burst with the wrong training code.
  task automatic scramble_codes();
    logic [2:0] order [8];
    bit fixed;
    bit aborted;

    do begin
      for (int index = 0; index < 8; index++)
        order[index] = 3'(index);
      for (int index = 7; index > 0; index--) begin
        int other;
        logic [2:0] swap;
        other = random_below(index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      fixed = 1'b0;
      for (int index = 0; index < 8; index++)
        if (order[index] == 3'(index))
          fixed = 1'b1;
    end while (fixed);
    for (int index = 0; index < 8; index++) begin
      code_register[index] = order[index];
      if (rf_tsc[order[index]] != model_code[index])
        write_register(TSC_ADDRESS + 12'(4 * order[index]), {6'd0, model_code[index]}, aborted);
    end
  endtask

  // TRAFFIC
  function automatic bit traffic_quiet();
    return router_burst < 0 && router_plan.size() == 0 && expected_queue.size() == 0 && !out_active;
  endfunction

  task automatic check_progress(string where);
    if (ready_mode == READY_STALL || !rst_n)
      progress_cycle = cycle;
    if (cycle - progress_cycle > STALL_CYCLES) begin
      if (expected_queue.size() != 0)
        fail($sformatf("%s: no beat moved for %0d cycles, %s still expected (rx_ready %0d, sb_valid %0d)",
                       where, STALL_CYCLES, burst_name(expected_queue[0].file, expected_queue[0].burst),
                       rx_ready, sb_valid));
      else
        fail($sformatf("%s: no beat moved for %0d cycles (router on burst %0d beat %0d, rx_ready %0d, sb_valid %0d)",
                       where, STALL_CYCLES, router_burst, router_beat, rx_ready, sb_valid));
      finish_run();
    end
  endtask

  // Returns when the router has nothing queued and the burst on the wire is past beat 40, so that a
  // configuration written now belongs to the next burst.
  task automatic wait_router_room();
    progress_cycle = cycle;
    while (!(router_plan.size() == 0
             && (router_burst < 0 || router_beat >= 40 || router_beat >= router_beats - 1))) begin
      @(posedge clk);
      check_progress("waiting for the router");
    end
  endtask

  task automatic wait_drain(string where);
    progress_cycle = cycle;
    while (!traffic_quiet()) begin
      @(posedge clk);
      check_progress(where);
    end
  endtask

  task automatic push_burst(int burst);
    if (burst_kind(burst) == KIND_NORMAL)
      context_valid[context_of(burst)] = 1'b1;
    router_plan.push_back(burst);
  endtask

  task automatic run_case(int first, int last);
    for (int burst = first; burst <= last && burst < case_bursts; burst++) begin
      wait_router_room();
      apply_config(burst);
      push_burst(burst);
    end
  endtask

  // Sends every burst that must decode exactly and one in three of the others, but only from a file
  // in which no context repeats, since only then may bursts be left out.
  task automatic run_case_sampled(int first, int last);
    bit [255:0] seen;
    bit history_free;
    logic [63:0] word;

    seen = '0;
    history_free = 1'b1;
    for (int burst = first; burst <= last && burst < case_bursts; burst++) begin
      if (seen[context_of(burst)])
        history_free = 1'b0;
      seen[context_of(burst)] = 1'b1;
    end
    for (int burst = first; burst <= last && burst < case_bursts; burst++) begin
      word = case_word(burst, 179);
      if (history_free && word[7:0] != 8'd0 && (burst + seed) % 3 != 0)
        continue;
      wait_router_room();
      apply_config(burst);
      push_burst(burst);
    end
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    bit aborted;

    wait_drain(where);
    #(COPY_AGE_NS);
    expect_register(BURSTS_IN_ADDRESS, 32'(count_in & 16'hFFFF), {where, ", BURSTS_IN"});
    expect_register(BURSTS_OUT_ADDRESS, 32'(count_out & 16'hFFFF), {where, ", BURSTS_OUT"});
    expect_register(FRAMING_ADDRESS, 32'(count_framing & 16'hFFFF), {where, ", FRAMING_ERRORS"});
    expect_register(DISCARDED_ADDRESS, 32'(count_discarded & 16'hFFFF), {where, ", DISCARDED"});
    read_register(STATUS_ADDRESS, value, aborted);
    if (!aborted && value != 32'h1)
      fail($sformatf("%s: STATUS reads %08h with the core idle, expected 00000001", where, value));
  endtask

  // HISTORY-FREE BURSTS
  // Every burst of single.hex has a context of its own, so each may be sent once between core resets.
  bit [MAX_BURSTS-1:0] single_used = '0;
  int single_cursor = 0;

  function automatic int peek_single();
    for (int step = 0; step < case_bursts; step++) begin
      int burst;
      burst = (single_cursor + step) % case_bursts;
      if (!single_used[burst] && burst_kind(burst) == KIND_NORMAL)
        return burst;
    end
    return -1;
  endfunction

  function automatic int unused_singles();
    int count;
    count = 0;
    for (int burst = 0; burst < case_bursts; burst++)
      if (!single_used[burst] && burst_kind(burst) == KIND_NORMAL)
        count++;
    return count;
  endfunction

  function automatic void take_burst(int burst);
    single_used[burst] = 1'b1;
    single_cursor = (burst + 1) % case_bursts;
  endfunction

  function automatic int take_single();
    int burst;
    burst = peek_single();
    if (burst < 0) begin
      fail("bench: every history-free burst was used since the last core reset");
      return 0;
    end
    take_burst(burst);
    return burst;
  endfunction

  // RESETS
  real apb_release_time = 0.0;

  task automatic core_reset_taken();
    router_flush = 1'b1;
    router_plan.delete();
    monitor_flush = 1'b1;
    expected_queue.delete();
    count_in = 0;
    count_out = 0;
    count_framing = 0;
    count_discarded = 0;
    single_used = '0;
    context_valid = '0;
  endtask

  task automatic apb_reset_taken();
    registers_to_reset();
  endtask

  // Asserts the chosen resets now and releases each after its minimum length.
  task automatic assert_resets(bit core, bit apb);
    if (core) begin
      rst_n = 1'b0;
      core_reset_taken();
    end
    if (apb) begin
      presetn = 1'b0;
      apb_reset_taken();
    end
    fork
      begin
        #1.0;
        if (core && (sb_valid || rx_ready))
          fail("sb_valid or rx_ready still high 1 ns after rst_n fell");
        if (apb && apb_pready)
          fail("apb_pready still high 1 ns after presetn fell");
      end
      if (core) begin
        #(core_low_ns);
        rst_n = 1'b1;
      end
      if (apb) begin
        #(apb_low_ns);
        presetn = 1'b1;
        apb_release_time = $realtime;
      end
    join_none

    // Step past this instant before anyone waits on the reset, since Verilator 5.046 misses the falling
    // edge when the writing process waits on it in the same time step.
    #0.001;
  endtask

  // An access in the very first pclk cycle after presetn is released.
  task automatic first_access_after_apb_reset();
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    bit aborted;
    int choice;

    wait (presetn === 1'b1);
    @(posedge pclk);
    if ($realtime - apb_release_time > pclk_period)
      fail("bench: missed the first pclk cycle after presetn release");
    choice = random_below(4);
    address = choice == 0 ? AVERAGING_ADDRESS : choice == 1 ? ID_ADDRESS : choice == 2 ? CTRL_ADDRESS
                          : TSC_ADDRESS + 12'(4 * random_below(8));
    value = {25'd0, 3'(random_word()), 1'b0, 3'(random_word())};
    expected = register_value(address);
    apb_access(choice == 0, address, value, FIRST_ACCESS_CYCLES, 1'b0, value, aborted);
    if (aborted || apb_error || apb_cycles < APB_CYCLES || apb_cycles > FIRST_ACCESS_CYCLES)
      fail($sformatf("first access after presetn: aborted %0d pslverr %0d after %0d cycles", aborted, apb_error, apb_cycles));
    else if (choice == 0)
      register_written(address, apb_data);
    else if (value !== expected)
      fail($sformatf("first read after presetn: %03h reads %08h, expected %08h", address, value, expected));
    if (apb_cycles > first_access_most)
      first_access_most = apb_cycles;
  endtask

  task automatic power_up(bit release_core);
    rst_n = 1'b0;
    presetn = 1'b0;
    registers_to_reset();
    #(4.0 * clk_period + 7.0 * pclk_period);
    presetn = 1'b1;
    #(2.0 * pclk_period);
    if (release_core)
      rst_n = 1'b1;
  endtask

  task automatic send_single();
    int burst;
    burst = take_single();
    wait_router_room();
    apply_config(burst);
    push_burst(burst);
  endtask

  // Random values in every field that cannot change a history-free burst, and scrambled codes.
  task automatic scramble_registers();
    bit aborted;
    scramble_codes();
    write_register(AVERAGING_ADDRESS, {25'd0, 3'(random_word()), 1'b0, 3'(random_word())}, aborted);
    write_register(CTRL_ADDRESS, {29'd0, 1'(random_word()), rf_ctrl[1:0]}, aborted);
    wait_transfer_idle("after scrambling the registers");
  endtask

  // Moves the training code of the next burst into another register with one TSC write.
  task automatic move_code(int code);
    int target;
    int displaced;
    int previous;
    bit aborted;

    previous = code_register[code];
    do
      target = random_below(8);
    while (target == code || target == previous);
    displaced = 0;
    for (int index = 0; index < 8; index++)
      if (code_register[index] == 3'(target))
        displaced = index;
    write_register(TSC_ADDRESS + 12'(4 * target), {6'd0, model_code[code]}, aborted);
    if (!aborted) begin
      code_register[code] = 3'(target);
      code_register[displaced] = 3'(previous);
    end
  endtask

  task automatic reset_event(bit core, bit apb, int point, int offset);
    int lead_bursts;
    int following;
    int code;
    int target_beat;
    int last_pushed;
    logic [63:0] header;
    bit pushed;
    string where;

    where = $sformatf("reset (rst_n %0d presetn %0d) at %s %0d", core, apb,
                      point == POINT_INPUT ? "input beat" : point == POINT_OUTPUT ? "output beat" : "transfer pclk",
                      offset);
    // a run of presetn alone clears the statistics now and then, to free history-free bursts
    if (unused_singles() < 6) begin
      wait_drain(where);
      #(clk_period * 0.4);
      assert_resets(1'b1, 1'b0);
      wait (rst_n === 1'b1);
    end

    scramble_registers();
    ready_mode = READY_RANDOM;
    router_gaps = 1'(random_below(2));

    // traffic before the reset
    lead_bursts = random_below(4) == 0 ? 2 : 1;
    last_pushed = 0;
    for (int index = 0; index < lead_bursts; index++) begin
      last_pushed = take_single();
      wait_router_room();
      apply_config(last_pushed);
      push_burst(last_pushed);
    end
    following = peek_single();
    header = case_header(following);
    code = int'(header[14:12]);

    // the reset point
    progress_cycle = cycle;
    case (point)
      POINT_INPUT: begin
        target_beat = 1 + random_below(154);
        while (!(router_burst == last_pushed && router_beat >= target_beat)) begin
          @(posedge clk);
          check_progress(where);
        end
        #(clk_period * (0.15 + 0.7 * real'(random_below(100)) / 100.0));
        assert_resets(core, apb);
      end
      POINT_OUTPUT: begin
        target_beat = random_below(SOFT_BEATS - 1);
        while (!(out_active && out_beat > target_beat)) begin
          @(posedge clk);
          check_progress(where);
        end
        #(clk_period * (0.15 + 0.7 * real'(random_below(100)) / 100.0));
        assert_resets(core, apb);
      end
      default: begin
        while (router_plan.size() != 0) begin
          @(posedge clk);
          check_progress(where);
        end
        repeat (random_below(150)) @(posedge clk);
        @(posedge pclk);
        fork
          move_code(code);
          begin
            #(pclk_period * (real'(offset) + real'(random_below(100)) / 100.0) + 0.01);
            assert_resets(core, apb);
          end
        join
      end
    endcase

    // with the core in reset the router offers the next burst at once and holds it
    pushed = 1'b0;
    if (core && config_ready(following)) begin
      take_burst(following);
      push_burst(following);
      pushed = 1'b1;
    end

    if (apb)
      first_access_after_apb_reset();
    wait (rst_n === 1'b1 && presetn === 1'b1);
    if (!core)
      wait_transfer_idle(where);
    if (!pushed) begin
      take_burst(following);
      wait_router_room();
      apply_config(following);
      push_burst(following);
    end
    check_counters(where);
    check_config_registers(where);
  endtask

  // The core runs on values that differ from the reset values in every field. The reset is
  // held for its minimum length and followed by no write, so the bursts after it decode
  // exactly only if the full transfer after the release reached the core.
  task automatic reset_to_defaults(bit core, bit apb);
    string where;
    bit aborted;

    where = $sformatf("reset to defaults (rst_n %0d presetn %0d)", core, apb);
    wait_drain(where);
    if (unused_singles() < 6) begin
      #(clk_period * 0.4);
      assert_resets(1'b1, 1'b0);
      wait (rst_n === 1'b1);
    end
    wait_transfer_idle(where);

    // non-default values into the core
    scramble_codes();
    write_register(CTRL_ADDRESS, 32'h0000_0001, aborted);
    write_register(AVERAGING_ADDRESS, 32'h0000_0015, aborted);
    wait_transfer_idle(where);
    repeat (1 + random_below(60)) @(posedge clk);
    #(clk_period * (0.15 + 0.7 * real'(random_below(100)) / 100.0));

    assert_resets(core, apb);
    wait (rst_n === 1'b1 && presetn === 1'b1);

    // past the first access after presetn, which may take longer
    repeat (4) @(posedge pclk);
    wait_transfer_idle(where);
    if (apb && (rf_ctrl != CTRL_RESET || rf_averaging != AVERAGING_RESET))
      fail("bench: registers not at reset values after presetn");

    ready_mode = READY_RANDOM;
    for (int index = 0; index < 3; index++)
      send_single();
    check_counters(where);
    check_config_registers(where);
  endtask

  task automatic reset_run(bit core, bit apb);
    int points;
    load_case("single");
    power_up(1'b1);
    wait_transfer_idle("power-up");

    // three resets in mid-input, three in mid-output, then the sweep across a transfer
    points = 6 + (TRANSFER_PCLK + 4) / sweep_step + 1;
    for (int index = 0; index < points; index++) begin
      if (index < 6)
        reset_event(core, apb, index % 2 == 0 ? POINT_INPUT : POINT_OUTPUT, index / 2);
      else
        reset_event(core, apb, POINT_TRANSFER, (index - 6) * sweep_step);
    end

    reset_to_defaults(core, apb);

    // later bursts after the last reset
    ready_mode = READY_ALWAYS;
    for (int index = 0; index < 3; index++)
      send_single();
    check_counters("after the reset sweep");
    $display("reset points: %0d", points);
  endtask

  // TESTS
  task automatic test_workload();
    longint first;
    longint span;
    int count;
    int interval;

    load_case("workload");
    power_up(1'b1);
    ready_mode = READY_ALWAYS;
    run_case(0, case_bursts - 1);
    check_counters("workload");
    count = last_cycles.size();
    if (count < 4) begin
      fail("workload: too few bursts out to measure the interval");
      return;
    end
    first = last_cycles[2];
    span = last_cycles[count - 1] - first;
    interval = int'((span + longint'(count - 4)) / longint'(count - 3));
    $display("FIGURE burst_interval_cycles %0d", interval);
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("workload: burst interval %0d cycles, limit %0d", interval, INTERVAL_LIMIT));
  endtask

  task automatic stall_decoder();
    longint start;
    longint quiet_since;
    int inputs;
    int live;

    while (run_outputs < 6)
      @(posedge clk);
    ready_mode = READY_STALL;
    start = cycle;
    quiet_since = cycle;
    inputs = run_inputs;
    while (cycle - start < 5000 || (cycle - quiet_since < 2000 && cycle - start < 15000)) begin
      @(posedge clk);
      if (run_inputs != inputs) begin
        inputs = run_inputs;
        quiet_since = cycle;
      end
      live = run_inputs - run_outputs;
      if (live > live_most)
        live_most = live;
    end
    $display("FIGURE stall_cycles %0d", cycle - start);
    $display("FIGURE stall_live_bursts %0d", live_most);
    ready_mode = READY_RANDOM;
  endtask

  task automatic test_backpressure();
    load_case("workload");
    power_up(1'b1);
    ready_mode = READY_RANDOM;
    fork
      stall_decoder();
    join_none
    run_case(0, 23);
    check_counters("backpressure");
  endtask

  task automatic test_framing();
    load_case("framing");
    power_up(1'b1);
    ready_mode = READY_RANDOM;
    router_gaps = 1'b1;
    run_case(0, case_bursts / 2);
    check_counters("framing, first half");
    run_case(case_bursts / 2 + 1, case_bursts - 1);
    check_counters("framing");
  endtask

  task automatic test_config();
    load_case("config");
    power_up(1'b1);
    ready_mode = READY_ALWAYS;
    run_case(0, case_bursts - 1);
    check_counters("config");
  endtask

  task automatic test_cases();
    string names [4] = '{"degenerate", "averaging", "codes_timing", "saturation"};
    power_up(1'b1);
    ready_mode = READY_RANDOM;
    foreach (names[index]) begin
      if (index != 0) begin
        #(clk_period * 0.4);
        assert_resets(1'b1, 1'b0);
        wait (rst_n === 1'b1);
      end
      load_case(names[index]);
      // every saturation burst is sent, although none is checked against its transmitted bits
      if (names[index] == "saturation")
        run_case(0, case_bursts - 1);
      else
        run_case_sampled(0, case_bursts - 1);
      check_counters(names[index]);
    end
  endtask

  task automatic test_window();
    load_case("window");
    power_up(1'b1);
    ready_mode = READY_RANDOM;
    run_case(0, case_bursts - 1);
    check_counters("window");
    $display("window: %0d bursts with their timing checked", timing_checks);
    if (timing_checks == 0)
      fail("window: no burst had its timing checked");
  endtask

  // The first burst in the range whose context already has a record. Its configuration is the one
  // written with the core held, since every field of it then shows in the output, while the bursts
  // before it restart their records and ignore the shifts and AVG_ENABLE.
  function automatic int first_averaging(int first, int last);
    bit [255:0] seen;
    seen = '0;
    for (int burst = first; burst <= last; burst++) begin
      if (burst_kind(burst) != KIND_NORMAL)
        continue;
      if (seen[context_of(burst)])
        return burst;
      seen[context_of(burst)] = 1'b1;
    end
    return first;
  endfunction

  task automatic held_round(string name, int first, int last, int round);
    logic [63:0] header;
    logic [63:0] word;
    logic [31:0] ctrl;
    logic [31:0] averaging;
    logic [31:0] unused;
    int target;
    bit aborted;

    load_case(name);
    if (last >= case_bursts)
      last = case_bursts - 1;
    for (int burst = 0; burst <= first; burst++) begin
      header = case_header(burst);
      word = case_word(burst, 189);
      if (header[52])
        model_code[header[50:48]] = word[25:0];
    end
    target = first_averaging(first, last);
    header = case_header(first);
    word = case_header(target);
    ctrl = {29'd0, word[34], header[33], header[32]};
    averaging = {25'd0, word[42:40], 1'b0, word[38:36]};
    repeat (20) @(posedge pclk);

    // no transfer can start while the core is in reset, so no write may wait
    for (int code = 0; code < 8; code++)
      code_register[code] = 3'((code + 1 + 2 * round) % 8);
    for (int code = 0; code < 8; code++) begin
      @(posedge pclk);
      apb_access(1'b1, TSC_ADDRESS + 12'(4 * code_register[code]), {6'd0, model_code[code]}, APB_CYCLES, 1'b1, unused, aborted);
    end
    @(posedge pclk);
    apb_access(1'b1, CTRL_ADDRESS, ctrl, APB_CYCLES, 1'b1, unused, aborted);
    @(posedge pclk);
    apb_access(1'b1, AVERAGING_ADDRESS, averaging, APB_CYCLES, 1'b1, unused, aborted);
    check_config_registers($sformatf("%s, written with rst_n low", name));
    $display("%s: held CTRL %0h AVERAGING %02h for bursts %0d to %0d, first averaging burst %0d",
             name, ctrl, averaging, first, last, target);

    if (!config_ready(first))
      fail("bench: configuration incomplete before release");
    push_burst(first);
    repeat (5 + random_below(20)) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    run_case(first + 1, last);
    check_counters(name);
  endtask

  task automatic test_config_held();
    power_up(1'b0);
    ready_mode = READY_RANDOM;
    held_round("single", 36, 39, 0);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    core_reset_taken();
    held_round("config", 0, MAX_BURSTS, 1);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] address;
    logic [11:0] unmapped [$];
    bit aborted;

    power_up(1'b1);
    wait_transfer_idle("power-up");

    // reset values
    check_config_registers("after reset");
    expect_register(STATUS_ADDRESS, 32'h1, "after reset");
    for (int index = 0; index < 4; index++)
      expect_register(BURSTS_IN_ADDRESS + 12'(4 * index), 32'h0, "after reset");

    // read and write every field, unused bits included
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 10; index++) begin
        address = index == 0 ? CTRL_ADDRESS : index == 1 ? AVERAGING_ADDRESS : TSC_ADDRESS + 12'(4 * (index - 2));
        data = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : random_word();
        write_register(address, data, aborted);
        expect_register(address, register_value(address), "read after write");
      end
    end

    // read-only registers ignore writes
    for (int index = 0; index < 6; index++) begin
      address = index == 0 ? ID_ADDRESS : STATUS_ADDRESS + 12'(4 * (index - 1));
      write_register(address, random_word(), aborted);
    end
    expect_register(ID_ADDRESS, ID_VALUE, "after writes to read-only registers");
    for (int index = 0; index < 4; index++)
      expect_register(BURSTS_IN_ADDRESS + 12'(4 * index), 32'h0, "after writes to read-only registers");

    // unmapped addresses
    unmapped = '{12'h040, 12'h044, 12'h07C, 12'h080, 12'h0FC, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
    repeat (8)
      unmapped.push_back(12'h040 + 12'(random_below(12'hFC0)));
    foreach (unmapped[index]) begin
      read_register(unmapped[index], value, aborted);
      if (!aborted && value != 0)
        fail($sformatf("unmapped address %03h reads %08h", unmapped[index], value));
      write_register(unmapped[index], random_word(), aborted);
    end
    check_config_registers("after writes to unmapped addresses");

    // the two low address bits are ignored
    for (int index = 0; index < 10; index++) begin
      address = index == 0 ? CTRL_ADDRESS : index == 1 ? AVERAGING_ADDRESS : TSC_ADDRESS + 12'(4 * (index - 2));
      write_register(address | 12'(1 + random_below(3)), random_word(), aborted);
      expect_register(address | 12'(random_below(4)), register_value(address), "with paddr[1:0] set");
    end

    // back-to-back writes, so that some land during a transfer
    held_writes = 0;
    for (int round = 0; round < 8; round++) begin
      wait_transfer_idle("before back-to-back writes");
      @(posedge pclk);
      for (int index = 0; index < 3; index++) begin
        address = index == 0 ? CTRL_ADDRESS : index == 1 ? AVERAGING_ADDRESS : TSC_ADDRESS + 12'(4 * random_below(8));
        apb_access(1'b1, address, random_word(), HELD_CYCLES, 1'b1, value, aborted);
      end
    end
    if (held_writes == 0)
      fail("no write was held by a configuration transfer");
    wait_transfer_idle("after back-to-back writes");
    check_config_registers("after back-to-back writes");
    $display("FIGURE held_writes %0d", held_writes);

    // two bursts decoded with scrambled codes
    load_case("single");
    ready_mode = READY_ALWAYS;
    write_register(CTRL_ADDRESS, CTRL_RESET, aborted);
    scramble_codes();
    wait_transfer_idle("after scrambling the codes");
    for (int index = 0; index < 2; index++)
      send_single();
    check_counters("registers");

    scan_mode_resets();
  endtask

  // With scan_mode = 1 both ports drive their resets past the synchronizers.
  task automatic scan_mode_resets();
    logic [31:0] value;
    bit aborted;

    wait_drain("before scan_mode");
    scan_mode = 1'b1;
    repeat (4) @(posedge pclk);

    // core reset, held long enough to read STATUS during it
    #(pclk_period * 0.3);
    rst_n = 1'b0;
    core_reset_taken();
    repeat (4) @(posedge pclk);
    read_register(STATUS_ADDRESS, value, aborted);
    if (aborted || value[0] !== 1'b0)
      fail($sformatf("scan_mode: STATUS reads %08h with rst_n low", value));
    #(pclk_period * 0.3);
    rst_n = 1'b1;
    wait_transfer_idle("scan_mode core reset");
    check_counters("scan_mode core reset");

    // register file reset
    write_register(CTRL_ADDRESS, 32'h0000_0003, aborted);
    write_register(AVERAGING_ADDRESS, 32'h0000_0041, aborted);
    wait_transfer_idle("before the scan_mode presetn");
    @(posedge pclk);
    #(pclk_period * 0.3);
    assert_resets(1'b0, 1'b1);
    wait (presetn === 1'b1);
    wait_transfer_idle("scan_mode presetn");
    check_config_registers("scan_mode presetn");

    repeat (4) @(posedge pclk);
    scan_mode = 1'b0;
    for (int index = 0; index < 2; index++)
      send_single();
    check_counters("after scan_mode");
  endtask

  // RUN CONTROL
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (held_most > 0)
      $display("FIGURE apb_write_cycles_max %0d", held_most);
    if (first_access_most > 0)
      $display("FIGURE first_access_cycles_max %0d", first_access_most);
    if (ready_most > 0) begin
      $display("rst_n releases: %0d, rx_ready first sampled high at clk edge %0d to %0d", ready_releases, ready_least, ready_most);
      $display("FIGURE reset_to_ready_cycles %0d", ready_most);
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  initial begin
    #0.1;
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "reset_core",
      "reset_apb",
      "reset_both":   reset_run(test_name != "reset_apb", test_name != "reset_core");
      "config_held":  test_config_held();
      "framing":      test_framing();
      "config":       test_config();
      "cases":        test_cases();
      "registers":    test_registers();
      "window":       test_window();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    // nothing may come out after the last expected burst
    repeat (2000) @(posedge clk);
    if (!traffic_quiet())
      fail("traffic left over at the end of the run");
    finish_run();
  end

  initial begin
    #1.0;
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
