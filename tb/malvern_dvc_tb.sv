// Self-checking top-level testbench of malvern_dvc
`timescale 1ns/1ps

module malvern_dvc_tb;

  // The channel count is the build's DVC_NUM_CHANNELS, and GSTATUS must report it. There is a
  // model for every count from 6 to 9.
  localparam int MAX_CHANNELS = 9;

  int channels = `DVC_NUM_CHANNELS;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [3:0]  smp_a = '0;
  logic [3:0]  smp_b = '0;
  logic        epoch_strobe = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  string test_name = "workload";
  int    seed = 1;
  bit    failed = 1'b0;

  task automatic bench_fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, seed %0d, time %0t)", message, test_name, seed, $time);
      $error("%s", message);
      $finish;
    end
  endtask

  // bench random numbers, independent of $urandom
  bit [31:0] random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  `include "signal_generator.svh"

  // Clocks

  real core_half_ns = 4.8875;
  real apb_phase_ns = 3.3;
  real last_core_edge = 0.0;

  initial begin
    real period;

    if (!$value$plusargs("period_ns=%f", period))
      period = 9.775;
    core_half_ns = period / 2.0;
    forever begin
      #(core_half_ns);
      core_clk = ~core_clk;
      last_core_edge = $realtime;
    end
  end

  real last_apb_edge = 0.0;

  initial begin
    #0.001;
    #(apb_phase_ns);
    forever begin
      #10.0;
      apb_clk = ~apb_clk;
      if (apb_clk)
        last_apb_edge = $realtime;
    end
  end

  // Sample count and pin stimulus

  // the core's two-stage reset release, so that S = 0 in the first released cycle
  logic   release_1 = 1'b0;
  logic   release_2 = 1'b0;
  longint tick = 0;
  longint tick_zero = 0;
  bit     s_valid = 1'b0;

  longint strobe_schedule [$];
  int     strobe_next = 0;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      release_1 <= 1'b0;
      release_2 <= 1'b0;
    end else begin
      release_1 <= 1'b1;
      release_2 <= release_1;
    end

  always @(negedge core_rst_n)
    s_valid = 1'b0;

  function automatic bit strobe_due(longint s);
    while (strobe_next < strobe_schedule.size() && strobe_schedule[strobe_next] < s)
      strobe_next++;
    return strobe_next < strobe_schedule.size() && strobe_schedule[strobe_next] == s;
  endfunction

  always @(posedge core_clk) begin
    tick = tick + 1;
    if (core_rst_n && release_1 && !release_2) begin
      tick_zero = tick;
      s_valid = 1'b1;
    end
    smp_a <= generate_sample(0, tick);
    smp_b <= generate_sample(1, tick);
    epoch_strobe <= s_valid && strobe_due(tick - tick_zero);
  end

  // S of the current cycle; read it away from the rising edge
  function automatic longint s_now();
    return s_valid ? tick - tick_zero : -1;
  endfunction

  task automatic plan_strobe(longint s);
    if (s <= s_now() + 2)
      bench_fail($sformatf("bench planned a strobe for cycle %0d at cycle %0d", s, s_now()));
    if (strobe_schedule.size() != 0 && s <= strobe_schedule[$])
      bench_fail($sformatf("bench planned strobes out of order (%0d after %0d)", s, strobe_schedule[$]));
    strobe_schedule.push_back(s);
  endtask

  function automatic bit strobe_was_planned(longint s);
    foreach (strobe_schedule[i])
      if (strobe_schedule[i] == s)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit strobe_in(longint low, longint high);
    foreach (strobe_schedule[i])
      if (strobe_schedule[i] >= low && strobe_schedule[i] <= high)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint last_strobe();
    return strobe_schedule.size() != 0 ? strobe_schedule[$] : -100000;
  endfunction

  task automatic clear_strobe_schedule();
    strobe_schedule.delete();
    strobe_next = 0;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_until_clear(longint lead, longint lag);
    while (!s_valid || strobe_in(s_now() - lead, s_now() + lag))
      @(negedge core_clk);
  endtask

  // a release completing within 8 cycles before s + 2 may find either state
  task automatic wait_release_window();
    wait_until_clear(4, 22);
  endtask

  `include "apb_driver.svh"
  `include "scoreboard.svh"

  // Timing of register writes

  // one bridge write in core cycles, with margin
  localparam longint BRIDGE_CYCLES = 32;
  // from a strobe to the end of the last record read
  localparam longint WRITER_BUSY = 360;
  longint deskew_in_use [2];
  bit     code_loop_open = 1'b0;

  // Monitors

  // From the second apb_clk edge of a reset on: a start with the reset already low gives the
  // flops no reset edge, so the first edge is where they are first reset.
  int apb_reset_edges = 0;

  always @(posedge apb_clk) begin
    apb_reset_edges <= apb_rst_n ? 0 : apb_reset_edges + 1;
    if (!apb_rst_n && apb_reset_edges > 0 && apb_pready === 1'b1)
      bench_fail("apb_pready high during the APB reset");
    if (apb_rst_n && !irq_enable_shadow && $realtime - irq_enable_changed > 60.0 && irq === 1'b1)
      bench_fail("irq high while IRQ_ENABLE is clear");
  end

  // one apb_pready a transfer: it never stays high into a second cycle
  bit ready_before = 1'b0;
  int ready_count = 0;

  always @(posedge apb_clk) begin
    if (apb_rst_n && apb_pready === 1'b1 && ready_before)
      bench_fail("apb_pready high in two consecutive apb_clk cycles");
    if (apb_rst_n && apb_psel && apb_penable && apb_pready === 1'b1 && ready_count > 0)
      bench_fail("apb_pready high twice in one transfer");
    ready_before <= apb_rst_n && apb_pready === 1'b1;
    if (!apb_psel)
      ready_count <= 0;
    else if (!apb_penable)
      ready_count <= int'(apb_pready === 1'b1);
    else
      ready_count <= ready_count + int'(apb_pready === 1'b1);
  end

  always @(negedge core_clk)
    if (s_valid && s_now() > 0 && (s_now() % 1024) == 0 && model_sample_count() != 32'(s_now()))
      bench_fail($sformatf("model sample count %0d, bench %0d", model_sample_count(), s_now()));

  // Design and reference model

  malvern_dvc dut (
    .core_clk     (core_clk),
    .smp_a        (smp_a),
    .smp_b        (smp_b),
    .epoch_strobe (epoch_strobe),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // one model for every channel count the design may have; the one that matches is compared
  dvc_model #(.NUM_CHANNELS(6)) model_6 (.*);
  dvc_model #(.NUM_CHANNELS(7)) model_7 (.*);
  dvc_model #(.NUM_CHANNELS(8)) model_8 (.*);
  dvc_model #(.NUM_CHANNELS(9)) model_9 (.*);

  task automatic model_write_reg(logic [11:0] address, logic [31:0] data);
    model_6.write_reg(address, data);
    model_7.write_reg(address, data);
    model_8.write_reg(address, data);
    model_9.write_reg(address, data);
  endtask

  task automatic model_release_bank(int bank);
    model_6.release_bank(bank);
    model_7.release_bank(bank);
    model_8.release_bank(bank);
    model_9.release_bank(bank);
  endtask

  function automatic int model_epochs_done();
    case (channels)
      6:       return model_6.epochs_done();
      7:       return model_7.epochs_done();
      9:       return model_9.epochs_done();
      default: return model_8.epochs_done();
    endcase
  endfunction

  function automatic int model_epoch_bank(int epoch);
    case (channels)
      6:       return model_6.epoch_bank(epoch);
      7:       return model_7.epoch_bank(epoch);
      9:       return model_9.epoch_bank(epoch);
      default: return model_8.epoch_bank(epoch);
    endcase
  endfunction

  function automatic logic [31:0] model_expected_word(int epoch, int word);
    case (channels)
      6:       return model_6.expected_word(epoch, word);
      7:       return model_7.expected_word(epoch, word);
      9:       return model_9.expected_word(epoch, word);
      default: return model_8.expected_word(epoch, word);
    endcase
  endfunction

  function automatic logic [31:0] model_sample_count();
    case (channels)
      6:       return model_6.sample_count();
      7:       return model_7.sample_count();
      9:       return model_9.sample_count();
      default: return model_8.sample_count();
    endcase
  endfunction

  function automatic logic [31:0] model_strobe_count();
    case (channels)
      6:       return model_6.strobe_count();
      7:       return model_7.strobe_count();
      9:       return model_9.strobe_count();
      default: return model_8.strobe_count();
    endcase
  endfunction

  `include "tests.svh"

  // Run

  real watchdog_us = 1500.0;

  initial
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0)
        bench_fail($sformatf("watchdog: test still running after %0.0f us", watchdog_us));
    end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_records = $test$plusargs("trace_records");
    compare_model = !$test$plusargs("skip_model_compare");
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (random_state == 0)
      random_state = 32'h1;
    apb_phase_ns = 0.25 + real'(random_range(0, 1950)) / 100.0;
    noise_state[0] = random_word() | 32'h1;
    noise_state[1] = random_word() | 32'h2;

    $display("the design has %0d channels", channels);
    if (channels < 6 || channels > MAX_CHANNELS)
      bench_fail($sformatf("DVC_NUM_CHANNELS is %0d, outside 6 to 9", channels));

    // both resets fall before the first clock edge, so that every flop is reset from any start
    #1.0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;

    build_ca_codes();
    if (!ca_codes_look_right())
      bench_fail("C/A generator of the bench gives wrong first chips");
    clear_satellites();
    bench_tests::forget_core_state();

    case (test_name)
      "workload":       bench_tests::test_workload();
      "code_loop":      bench_tests::test_code_loop();
      "code_loop_levels": bench_tests::test_code_loop_levels();
      "deskew_ends":    bench_tests::test_deskew_ends();
      "deskew_step":    bench_tests::test_deskew_step();
      "channel_start":  bench_tests::test_channel_start();
      "adjacent":       bench_tests::test_adjacent();
      "strobe_pairs":   bench_tests::test_strobe_pairs();
      "reset_banks":    bench_tests::test_reset_banks();
      "reset_sweep":    bench_tests::test_reset_sweep();
      "banks":          bench_tests::test_banks();
      "registers":      bench_tests::test_registers();
      "code_shift":     bench_tests::test_code_shift();
      "fade":           bench_tests::test_fade();
      default:          bench_fail({"unknown test ", test_name});
    endcase

    if (!failed) begin
      $display("checked %0d epochs, %0d APB accesses, %0d core cycles", total_epochs_checked,
               apb_accesses, tick);
      $display("FIGURE cycles %0d", tick);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
