// Test sequences and their steps, one sequence per +test name

localparam int PATTERN_REGISTERS = 8;
localparam real FADE_TOLERANCE_HZ = 100.0;
localparam longint FADE_STROBE_GAP = 2100;
localparam int CODE_KK1 = 13;
localparam int CODE_KK2 = 20;
localparam int PULL_IN_UPDATES = 100;
localparam int TRACK_UPDATES = 150;
localparam real TRACK_RMS_LIMIT = 0.03;
localparam real TRACK_ERROR_LIMIT = 0.1;
localparam int TRACK_SNAPSHOTS = 15;
// The two-level code loop test runs where the weights follow the signal (specification, Update
// arithmetic, step 5): code rate 0x1FFF_0000 (8,185-cycle epochs, the samples slipping through an
// eighth of a chip in every epoch), DUMP_SHIFT 0 and 1.8 LSB rms of noise (triangular, 4.4 LSB), which
// gives a noise-only prompt dump of about 257 rms
localparam longint LEVELS_RATE = 64'h1FFF_0000;
localparam int LEVELS_DUMP_SHIFT = 0;
localparam real LEVELS_NOISE = 4.4;
localparam int LEVELS_KK1 = 15;
localparam int LEVELS_KK2 = 22;
localparam int LEVELS_KD1 = 14;
localparam int LEVELS_KD2 = 31;
localparam real STRONG_AMPLITUDE_A = 1.28;
localparam real STRONG_AMPLITUDE_B = 1.04;
localparam int LEVELS_PULL_IN_UPDATES = 25;
localparam int LEVELS_UPDATES = 90;
localparam int LEVELS_SNAPSHOTS = 100;
localparam real LEVELS_RMS_LIMIT = 0.02;
localparam real LEVELS_ERROR_LIMIT = 0.05;
localparam int WEAK_PULL_IN_UPDATES = 25;
localparam real WEAK_RMS_LIMIT = 0.04;
localparam real WEAK_ERROR_LIMIT = 0.15;

int reset_errors = 0;
int reset_served = 0;
int release_points = 0;

logic [11:0] pattern_address [PATTERN_REGISTERS];
logic [31:0] pattern_mask [PATTERN_REGISTERS];
logic [31:0] pattern_value [PATTERN_REGISTERS];

// Static methods are compiled once each, where Verilator would copy a module task into every caller
class bench_tests;

  // Write windows

  // DESKEW is read in cycle s + 2 and must land 16 cycles away from it
  static task write_deskew(int deskew_a, int deskew_b);
    wait_until_clear(20, BRIDGE_CYCLES + 20);
    reg_write(ADDR_DESKEW, {3'b000, 13'(deskew_b), 3'b000, 13'(deskew_a)});
  endtask

  // channel commands and seeds stay clear of snapshots and record reads
  static task write_channel(int channel, logic [11:0] register, logic [31:0] data);
    wait_until_clear(WRITER_BUSY, BRIDGE_CYCLES + 20);
    reg_write(channel_address(channel, register), data);
  endtask

  static task read_channel_status(int channel, output logic [3:0] status);
    logic [31:0] data;

    reg_read(channel_address(channel, REG_CTRL), data);
    status = data[3:0];
  endtask

  static task expect_channel_status(int channel, logic [3:0] expected, string when);
    logic [3:0] status;

    read_channel_status(channel, status);
    if (status !== expected)
      bench_fail($sformatf("channel %0d CTRL status 0x%0h %s, expected 0x%0h", channel, status, when,
                           expected));
  endtask

  static task run_until(longint target);
    while (!s_valid || s_now() < target) begin
      if (failed)
        return;
      if (s_valid && auto_service && banks_waiting())
        service_banks();
      else
        @(negedge core_clk);
    end
  endtask

  // Channel set-up

  // start on a code epoch boundary of satellite i as seen on path A
  static task align_channel(int i, longint earliest, output longint start_count,
                            output longint phase_seed, output longint epoch_base);
    longint k;
    longint chips;
    longint m;
    longint k_m;

    k = earliest - deskew_in_use[0] + tick_zero - path_delay[0] - sat_start[i];
    chips = code_state(i, k) >>> 32;
    m = ceil_div(chips, 1023);
    k_m = ceil_div(m * 1023 * TWO_32 - sat_code_phase[i], sat_code_rate[i]);
    if (k_m < k) begin
      m = m + 1;
      k_m = ceil_div(m * 1023 * TWO_32 - sat_code_phase[i], sat_code_rate[i]);
    end
    start_count = k_m + sat_start[i] + path_delay[0] - tick_zero + deskew_in_use[0];
    phase_seed = code_state(i, k_m) - m * 1023 * TWO_32;
    epoch_base = m;
  endtask

  static task write_seeds(int channel, int i, longint earliest, longint code_offset, int sample_offset,
                          real carrier_offset_hz);
    longint start_count;
    longint phase_seed;
    longint epoch_base;
    bit [31:0] carrier;

    align_channel(i, earliest, start_count, phase_seed, epoch_base);
    carrier = sat_carrier[i][0] + carrier_word(carrier_offset_hz) - IF_WORD;
    write_channel(channel, REG_PRN, 32'(sat_prn[i] - 1));
    write_channel(channel, REG_CARRIER_SEED, carrier);
    write_channel(channel, REG_CODE_RATE_SEED, 32'(sat_code_rate[i]));
    write_channel(channel, REG_CODE_PHASE_SEED, 32'(phase_seed + code_offset));
    write_channel(channel, REG_START_COUNT, 32'(start_count + sample_offset));
    aligned[channel] = 1'b0;
    aligned_satellite[channel] = i;
    aligned_epoch_base[channel] = epoch_base;
    aligned_start[channel] = start_count + sample_offset + 17;
  endtask

  static task start_channel(int channel, int i, longint code_offset, int sample_offset,
                            real carrier_offset_hz);
    longint now;

    wait_until_clear(WRITER_BUSY, 8 * BRIDGE_CYCLES + 20);
    now = s_now();
    write_seeds(channel, i, now + 8 * BRIDGE_CYCLES + 100, code_offset, sample_offset, carrier_offset_hz);
    write_channel(channel, REG_CTRL, 32'h1);
    aligned[channel] = code_loop_open && code_offset == 0 && sample_offset == 0;
    $display("channel %0d start command done in cycle %0d, first sample in cycle %0d", channel, s_now(),
             aligned_start[channel]);
  endtask

  // next dump of a channel from its last record, assuming a steady code rate
  static function longint predict_dump(int channel, longint after);
    longint snapshot;
    longint chip;
    longint phase;
    longint rate;
    longint dump;
    longint period;

    snapshot = record_strobe[channel] + 3;
    chip = longint'(record_word[channel][2][9:0]);
    phase = longint'(record_word[channel][1]);
    rate = longint'(record_word[channel][7]);
    dump = snapshot + ceil_div((1023 - chip) * TWO_32 - phase, rate) + 2;
    period = (1023 * TWO_32) / rate;
    while (dump < after)
      dump = dump + period;
    return dump;
  endfunction

  // a stop arriving in the dump's cycle waits for the next dump, so keep it well away
  static task stop_channel(int channel);
    longint now;

    if (!record_seen[channel])
      bench_fail($sformatf("bench stops channel %0d before reading one of its records", channel));
    forever begin
      wait_until_clear(WRITER_BUSY, BRIDGE_CYCLES + 20);
      now = s_now();
      if (predict_dump(channel, now - 80) > now + BRIDGE_CYCLES + 80)
        break;
      @(negedge core_clk);
    end
    reg_write(channel_address(channel, REG_CTRL), 32'h2);
  endtask

  // kk1 = 31 leaves the code loop its integral path alone
  static function logic [31:0] loop_gain(int kc1, int kc2, int kd1, int kd2, int kk2, int kk1);
    return {2'b00, 5'(kk1), 5'(kk2), 5'(kd2), 5'(kd1), 5'(kc2), 5'(kc1)};
  endfunction

  // Resets

  // keep reset edges off the core_clk edges, where the order against the clock is undefined
  static task away_from_core_edge();
    while ($realtime - last_core_edge < 0.4 || last_core_edge + core_half_ns - $realtime < 0.4)
      #0.5;
  endtask

  static task release_resets();
    #(37.0 + real'(seed % 11));
    away_from_core_edge();
    core_rst_n = 1'b1;
    #(13.0 + real'(seed % 7));
    apb_rst_n = 1'b1;
    wait (s_valid);
    wait_cycles(4);
  endtask

  static task forget_core_state();
    clear_strobe_schedule();
    next_epoch = 0;
    epochs_checked = 0;
    sw_owned[0] = 1'b0;
    sw_owned[1] = 1'b0;
    bank_checked[0] = 1'b0;
    bank_checked[1] = 1'b0;
    deskew_in_use[0] = 0;
    deskew_in_use[1] = 0;
    forget_records();
  endtask

  static task pulse_core_reset(real width_ns);
    forget_core_state();
    away_from_core_edge();
    core_rst_n = 1'b0;
    #(width_ns);
    away_from_core_edge();
    core_rst_n = 1'b1;
  endtask

  // the APB reset hands both banks back to the core
  static task assert_apb_reset();
    for (int b = 0; b < 2; b++) begin
      if (sw_owned[b])
        model_release_bank(b);
      sw_owned[b] = 1'b0;
      bank_checked[b] = 1'b0;
    end
    irq_enable_shadow = 1'b0;
    irq_enable_changed = $realtime;
    apb_rst_n = 1'b0;
  endtask

  // Common steps

  static task wait_core_out_of_reset();
    logic [31:0] status;

    for (int i = 0; i < 20; i++) begin
      read_gstatus(status);
      if (!status[0])
        return;
    end
    bench_fail("core-in-reset flag in GSTATUS stays set");
  endtask

  // core registers, then a first strobe that takes D
  static task common_setup(int dump_shift, logic [31:0] gains, int deskew_a, int deskew_b, bit irq_on);
    logic [31:0] data;
    longint      s;

    wait_core_out_of_reset();
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      bench_fail($sformatf("ID reads 0x%08h", data));
    reg_write(ADDR_IRQ_ENABLE, {31'h0, irq_on});
    poll_gstatus = !irq_on;
    reg_write(ADDR_DSP_CONFIG, 32'(dump_shift));
    reg_write(ADDR_LOOP_GAIN, gains);
    code_loop_open = gains[24:20] == 5'd31 && gains[29:25] == 5'd31;
    write_deskew(deskew_a, deskew_b);

    s = s_now() + 40;
    plan_strobe(s);
    run_until(s + 64);
    deskew_in_use[0] = deskew_a > 8184 ? 8184 : deskew_a;
    deskew_in_use[1] = deskew_b > 8184 ? 8184 : deskew_b;
  endtask

  static task finish_test();
    bit [1:0] owned;

    run_until(last_strobe() + WRITER_BUSY + 60);
    for (int i = 0; i < 30 && next_epoch < model_epochs_done(); i++) begin
      service_banks();
      wait_cycles(100);
    end
    if (next_epoch != model_epochs_done())
      bench_fail($sformatf("the model completed %0d epochs, software was handed %0d",
                           model_epochs_done(), next_epoch));
    owned = {sw_owned[1], sw_owned[0]};
    if (owned != 2'b00)
      release_banks(owned);
    check_strobe_count();
    if (epochs_checked == 0)
      bench_fail("no epoch was checked");
  endtask

  static task plan_strobes(longint first, int count, int gap_low, int gap_high, ref longint times [$]);
    longint s;

    s = first;
    for (int k = 0; k < count; k++) begin
      plan_strobe(s);
      times.push_back(s);
      s = s + longint'(random_range(gap_low, gap_high));
    end
  endtask

  static task wait_s(longint s);
    while (!s_valid || s_now() < s)
      @(negedge core_clk);
  endtask

  // the generator's path delay changes from pin sample p on
  static task schedule_delay(int path, longint pin_sample, longint delay);
    fork
      begin
        automatic int     fork_path = path;
        automatic longint fork_sample = pin_sample;
        automatic longint fork_delay = delay;
        wait_s(fork_sample - 1);
        path_delay[fork_path] = fork_delay;
      end
    join_none
  endtask

  static function longint deskew_switch_cycle(longint s, longint new_deskew);
    longint c;

    c = s + 40;
    while ((c - 15 - new_deskew) % 8 != 0)
      c++;
    return c;
  endfunction

  // New D at strobe s. The code replica follows path A's step, so path A's stream is left to
  // jump, and path B's delay is moved so that it stays aligned with path A.
  static task step_deskew(longint s, int new_a, int new_b);
    longint pin_sample;
    longint delay_b;

    write_deskew(new_a, new_b);
    delay_b = path_delay[0] + new_a - new_b;
    if (new_b != deskew_in_use[1] || delay_b != path_delay[1]) begin
      pin_sample = deskew_switch_cycle(s, new_b) - 15 - new_b;
      schedule_delay(1, pin_sample, delay_b);
    end
    deskew_in_use[0] = new_a;
    deskew_in_use[1] = new_b;
  endtask

  static task print_figures();
    int sample_latency;

    if (update_interval_count == 0)
      bench_fail("no pair of channels was updated in consecutive slots");
    if (combine_latency_count == 0)
      bench_fail("no update reached a record");
    if (sample_latency_count[0] == 0 || sample_latency_count[1] == 0)
      bench_fail("no aligned snapshot for the sample latency");
    sample_latency = sample_latency_max[0] > sample_latency_max[1] ? sample_latency_max[0]
                                                                   : sample_latency_max[1];
    $display("update interval %0d to %0d cycles over %0d pairs", update_interval_min, update_interval_max,
             update_interval_count);
    $display("combining latency %0d to %0d cycles over %0d updates", combine_latency_min,
             combine_latency_max, combine_latency_count);
    $display("sample latency path A %0d to %0d, path B %0d to %0d cycles over %0d snapshots",
             sample_latency_min[0], sample_latency_max[0], sample_latency_min[1], sample_latency_max[1],
             sample_latency_count[0]);
    $display("FIGURE update_interval_cycles %0d", update_interval_max);
    $display("FIGURE sample_latency_cycles %0d", sample_latency);
    $display("FIGURE combine_latency_cycles %0d", combine_latency_max);
  endtask

  static function int satellite_prn(int i);
    return 1 + (seed * 11 + i * 5) % 32;
  endfunction

  // four satellites with fast codes, as the workload uses them
  static task four_satellites(real amplitude_a, real amplitude_b);
    longint rates [4] = '{64'hC000_0000, 64'hD555_5555, 64'hE38E_38E4, 64'hF800_0000};
    real    doppler [4] = '{1800.0, -2600.0, 3400.0, -900.0};

    for (int i = 0; i < 4; i++)
      add_satellite(i, satellite_prn(i), amplitude_a, amplitude_b, -longint'(random_range(0, 200000)),
                    longint'(random_word()), rates[i], doppler[i], 15.0, random_word(), random_word());
  endtask

  // Workload: every channel tracking, one stopped and started again

  static task test_workload();
    longint strobes [$];
    longint dump;
    logic [31:0] start_count;

    watchdog_us = 5000.0;
    noise_amplitude = 1.5;
    path_delay[0] = 0;
    path_delay[1] = 23 + seed % 17;
    four_satellites(2.0, 1.7);
    release_resets();
    common_setup(0, loop_gain(12, 16, 11, 23, 31, 31), int'(path_delay[1]), 0, 1'b1);

    for (int c = 0; c < channels; c++)
      start_channel(c, (c / 2) % 4, 0, 0, 0.0);
    plan_strobes(s_now() + 600, 16, 1400, 2200, strobes);

    run_until(strobes[4] + WRITER_BUSY);
    stop_channel(5);
    dump = predict_dump(5, s_now());
    expect_channel_status(5, 4'b1101, "after the stop command");
    run_until(dump + 60);
    expect_channel_status(5, 4'b0000, "after its last dump");

    run_until(strobes[7] + WRITER_BUSY);
    start_channel(5, 2, 0, 0, 40.0);
    expect_channel_status(5, 4'b0011, "after the start command");
    reg_read(channel_address(5, REG_START_COUNT), start_count);
    run_until(longint'(start_count) + 17 + 40);
    expect_channel_status(5, 4'b0101, "after its start count");

    finish_test();
    print_figures();
    code_loop_pull_in("", 2.5, 2.0, 1'b0, 3.7, 2, 64'h7FF0_0000, CODE_KK1, CODE_KK2, 11, 26, PULL_IN_UPDATES,
                      TRACK_UPDATES, TRACK_SNAPSHOTS, TRACK_RMS_LIMIT, TRACK_ERROR_LIMIT);
  endtask

  // Code loop alone, with its rate word and shifts from plusargs

  static task test_code_loop();
    watchdog_us = 5000.0;
    release_resets();
    code_loop_pull_in("", 2.5, 2.0, 1'b0, 3.7, 2, 64'h7FF0_0000, CODE_KK1, CODE_KK2, 11, 26, PULL_IN_UPDATES,
                      TRACK_UPDATES, TRACK_SNAPSHOTS, TRACK_RMS_LIMIT, TRACK_ERROR_LIMIT);
  endtask

  // Code loop at two levels 12 dB apart, path B at its own carrier phase. At the longest strobe gap
  // (4,300 cycles) LEVELS_UPDATES still leaves 123 snapshots after the pull-in limit, more than the
  // LEVELS_SNAPSHOTS that are required.

  static task test_code_loop_levels();
    watchdog_us = 20000.0;
    release_resets();
    code_loop_levels();
  endtask

  static task code_loop_levels();
    code_loop_pull_in("stronger level", STRONG_AMPLITUDE_A, STRONG_AMPLITUDE_B, 1'b1, LEVELS_NOISE,
                      LEVELS_DUMP_SHIFT, LEVELS_RATE, LEVELS_KK1, LEVELS_KK2, LEVELS_KD1, LEVELS_KD2,
                      LEVELS_PULL_IN_UPDATES, LEVELS_UPDATES, LEVELS_SNAPSHOTS, LEVELS_RMS_LIMIT, LEVELS_ERROR_LIMIT);
    if (!failed)
      code_loop_pull_in("12 dB weaker", STRONG_AMPLITUDE_A / 4.0, STRONG_AMPLITUDE_B / 4.0, 1'b1, LEVELS_NOISE,
                        LEVELS_DUMP_SHIFT, LEVELS_RATE, LEVELS_KK1, LEVELS_KK2, LEVELS_KD1, LEVELS_KD2,
                        WEAK_PULL_IN_UPDATES, LEVELS_UPDATES, LEVELS_SNAPSHOTS, WEAK_RMS_LIMIT, WEAK_ERROR_LIMIT);
  endtask

  // Code loop closed on one satellite, with the carrier loop open on an exact seed. Every channel
  // starts 0.2 chip early or late, must come within 0.05 chip by update pull_in_updates and must
  // then hold its code error within the limits given. Path B carries path A's signal 37 samples
  // later, with path A's carrier phase unless own_phase_b draws one of its own. The workload run
  // takes the code rate 0x7FF0_0000 (2,047-cycle epochs), at which the samples slip through half a
  // chip in every epoch. The noise is triangular: 3.7 LSB gives 1.5 LSB rms, 4.4 LSB 1.8 LSB rms.
  // The rate word and the code loop's shifts can be set by plusargs, and so can the differential
  // loop's shifts kd1 and kd2.
  static task code_loop_pull_in(string level, real amplitude_a, real amplitude_b, bit own_phase_b, real noise,
                                int dump_shift, longint default_rate, int default_kk1, int default_kk2, int kd1,
                                int kd2, int pull_in_updates, int last_update, int snapshots, real rms_limit,
                                real error_limit);
    longint s;
    longint rate;
    int     fewest;
    int     pulled_in;
    int     count;
    real    error;
    real    largest;
    real    sum;
    real    rms;
    real    worst_rms;
    real    worst_error;
    int     slowest;
    string  problem;
    string  label;
    bit [31:0] phase;
    bit [31:0] phase_b;
    int     kk1;
    int     kk2;
    int     late_samples;

    pulse_core_reset(40.0);
    wait (s_valid);
    clear_satellites();
    noise_amplitude = noise;
    path_delay[0] = 0;
    path_delay[1] = 37;
    rate = default_rate;
    kk1 = default_kk1;
    kk2 = default_kk2;
    void'($value$plusargs("code_rate=%h", rate));
    void'($value$plusargs("kk1=%d", kk1));
    void'($value$plusargs("kk2=%d", kk2));
    void'($value$plusargs("kd1=%d", kd1));
    void'($value$plusargs("kd2=%d", kd2));
    if (kk1 < 0 || kk1 > 31 || kk2 < 0 || kk2 > 31 || kd1 < 0 || kd1 > 31 || kd2 < 0 || kd2 > 31)
      bench_fail($sformatf("loop shifts kk1 %0d kk2 %0d kd1 %0d kd2 %0d outside 0 to 31", kk1, kk2, kd1, kd2));
    // a late start begins whole samples later, so that its phase seed stays positive
    late_samples = int'((64'd858993459 + rate - 1) / rate);
    label = level == "" ? "" : {", ", level};
    if (test_name != "workload")
      $display("code loop rate word 0x%08h, kk1 %0d kk2 %0d%s", rate, kk1, kk2, label);

    // path B phase
    phase = random_word();
    phase_b = own_phase_b ? random_word() : phase - 32'd37 * carrier_word(1700.0);
    add_satellite(0, satellite_prn(0), amplitude_a, amplitude_b, -longint'(random_range(0, 200000)),
                  longint'(random_word()), rate, 1700.0, 0.0, phase, phase_b);
    if (own_phase_b)
      $display("code loop%s: path B carrier %0.1f degrees off path A's", label,
               real'(32'(phase_b - phase + 32'd37 * carrier_word(1700.0))) * 360.0 / 4294967296.0);
    common_setup(dump_shift, loop_gain(31, 31, kd1, kd2, kk2, kk1), 37, 0, 1'b1);
    lock_deskew_first = 37;
    track_channel.delete();
    track_updates.delete();
    track_error.delete();
    for (int c = 0; c < channels; c++) begin
      if (c % 2 == 0)
        start_channel(c, 0, 64'sd858993459, 0, 0.0);
      else
        start_channel(c, 0, longint'(late_samples) * rate - 64'sd858993459, late_samples, 0.0);
    end
    track_check = 1'b1;

    fewest = 0;
    while (!failed && fewest < last_update) begin
      s = s_now() + 100;
      if (s < last_strobe() + 3900)
        s = last_strobe() + longint'(random_range(3900, 4300));
      plan_strobe(s);
      run_until(s + WRITER_BUSY + 300);
      fewest = 1 << 30;
      for (int c = 0; c < channels; c++)
        if (!record_seen[c] || int'(record_word[c][0][15:0]) < fewest)
          fewest = record_seen[c] ? int'(record_word[c][0][15:0]) : 0;
    end
    finish_test();
    track_check = 1'b0;

    if (level != "")
      $display("code loop%s: weights {wA, wB} %0d, %0d in channel 0's last record, DUMP_SHIFT %0d, kd1 %0d kd2 %0d",
               label, record_word[0][11][31:16], record_word[0][11][15:0], dump_shift, kd1, kd2);
    worst_rms = 0.0;
    worst_error = 0.0;
    slowest = 0;
    problem = "";
    for (int c = 0; c < channels; c++) begin
      pulled_in = -1;
      foreach (track_error[k])
        if (track_channel[k] == c && pulled_in < 0 && track_error[k] < 0.05 && track_error[k] > -0.05)
          pulled_in = track_updates[k];
      count = 0;
      sum = 0.0;
      largest = 0.0;
      foreach (track_error[k])
        if (track_channel[k] == c && track_updates[k] >= pull_in_updates) begin
          error = track_error[k] < 0.0 ? -track_error[k] : track_error[k];
          sum = sum + error * error;
          largest = error > largest ? error : largest;
          count++;
        end
      rms = count > 0 ? $sqrt(sum / real'(count)) : 1.0;
      $display("channel %0d code loop: started 0.2 chip %s, within 0.05 chip at update %0d, then %0.4f chip rms and %0.4f at most over %0d snapshots",
               c, c % 2 == 0 ? "early" : "late", pulled_in, rms, largest, count);
      if (pulled_in < 0 || pulled_in > pull_in_updates)
        problem = $sformatf("channel %0d code error not within 0.05 chip by update %0d", c, pull_in_updates);
      else if (count < snapshots)
        problem = $sformatf("only %0d snapshots of channel %0d after its pull-in", count, c);
      else if (rms > rms_limit || largest > error_limit)
        problem = $sformatf("channel %0d code error %0.4f chip rms, %0.4f at most, after update %0d", c, rms, largest,
                            pull_in_updates);
      worst_rms = rms > worst_rms ? rms : worst_rms;
      worst_error = largest > worst_error ? largest : worst_error;
      slowest = pulled_in > slowest ? pulled_in : slowest;
    end
    if (problem != "")
      bench_fail(level == "" ? problem : {level, ": ", problem});
    $display("code loop kk1 %0d kk2 %0d%s: pulled in by update %0d, code error at most %0.4f chip rms and %0.4f chip",
             kk1, kk2, label, slowest, worst_rms, worst_error);
  endtask

  // Deskew at both ends of its range, on either path

  static task deskew_ends_phase(int deskew_a, int deskew_b, bit swap_later);
    longint strobes [$];
    logic [31:0] data;
    longint s;

    path_delay[0] = 8184 - longint'(deskew_a);
    path_delay[1] = 8184 - longint'(deskew_b);
    common_setup(0, loop_gain(12, 16, 11, 23, 31, 31), deskew_a == 8184 ? 8191 : deskew_a,
                 deskew_b == 8184 ? 8191 : deskew_b, 1'b1);
    reg_read(ADDR_DESKEW, data);
    if (data[12:0] != 13'(deskew_a) || data[28:16] != 13'(deskew_b))
      bench_fail($sformatf("DESKEW reads 0x%08h after a write above 8184", data));

    // a strobe while the long path still reads zeros
    s = s_now() + 3000;
    plan_strobe(s);
    run_until(7400);
    for (int c = 0; c < 4; c++)
      start_channel(c, c / 2, 0, 0, 0.0);
    plan_strobes(s_now() + 1800, 4, 1300, 1700, strobes);

    if (swap_later) begin
      // the largest step of D in both directions
      run_until(strobes[3] + WRITER_BUSY);
      write_deskew(deskew_b, deskew_a);
      s = s_now() + 300;
      plan_strobe(s);
      schedule_delay(0, s, path_delay[1]);
      schedule_delay(1, s, path_delay[0]);
      for (int c = 0; c < 4; c++)
        aligned[c] = 1'b0;
      plan_strobes(s + 1400, 2, 1300, 1500, strobes);
    end
    finish_test();
  endtask

  static task test_deskew_ends();
    logic [31:0] data;

    watchdog_us = 700.0;
    noise_amplitude = 1.0;
    add_satellite(0, satellite_prn(0), 2.2, 2.0, -5000, longint'(random_word()), 64'hF000_0000, 1200.0,
                  -20.0, random_word(), random_word());
    add_satellite(1, satellite_prn(1), 2.0, 2.2, -9000, longint'(random_word()), 64'hC800_0000, -3100.0,
                  10.0, random_word(), random_word());
    release_resets();
    deskew_ends_phase(0, 8184, 1'b1);

    pulse_core_reset(40.0);
    wait (s_valid);
    wait_core_out_of_reset();
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[0] !== 1'b1)
      bench_fail("IRQ_ENABLE lost in a core reset");
    reg_read(ADDR_DESKEW, data);
    if (data !== 32'h0)
      bench_fail($sformatf("DESKEW reads 0x%08h after a core reset", data));
    deskew_ends_phase(8184, 0, 1'b0);

    if (sample_latency_count[0] == 0 || sample_latency_count[1] == 0)
      bench_fail("no aligned snapshot for the sample latency");
    $display("sample latency %0d cycles on both paths over %0d snapshots", sample_latency_max[0],
             sample_latency_count[0]);
  endtask

  // Steps of D by 1, 2 and 10 samples while the loops track. The code rates are above half a chip
  // a cycle, so path A's D only grows.

  static task test_deskew_step();
    longint strobes [$];
    int     steps_a [5] = '{101, 101, 111, 112, 112};
    int     steps_b [5] = '{0, 2, 2, 12, 2};
    int     magnitude_before [5];
    int     magnitude_after [5];

    watchdog_us = 700.0;
    noise_amplitude = 1.2;
    path_delay[0] = 0;
    path_delay[1] = 100;
    for (int i = 0; i < 3; i++)
      add_satellite(i, satellite_prn(i), 2.4, 2.0, -longint'(random_range(0, 50000)),
                    longint'(random_word()), 64'hE000_0000 + 64'h0200_0000 * i, 900.0 * (i - 1), 8.0,
                    random_word(), random_word());
    release_resets();
    common_setup(0, loop_gain(12, 16, 11, 23, 23, 31), 100, 0, 1'b1);
    for (int c = 0; c < channels; c++)
      start_channel(c, (c / 2) % 3, 0, 0, 0.0);
    plan_strobes(s_now() + 600, 15, 1300, 1600, strobes);

    for (int k = 0; k < 5; k++) begin
      run_until(strobes[2 + 2 * k] + 60);
      magnitude_before[k] = prompt_magnitude_last[0] + prompt_magnitude_last[2] + prompt_magnitude_last[4];
      step_deskew(strobes[3 + 2 * k], steps_a[k], steps_b[k]);
      run_until(strobes[4 + 2 * k] + WRITER_BUSY + 900);
      magnitude_after[k] = prompt_magnitude_last[0] + prompt_magnitude_last[2] + prompt_magnitude_last[4];
      $display("D step to A %0d, B %0d: combined prompt |I| %0d before, %0d after", steps_a[k], steps_b[k],
               magnitude_before[k], magnitude_after[k]);
      if (magnitude_after[k] < magnitude_before[k] / 4)
        bench_fail($sformatf("combined prompt drops from %0d to %0d after a step of D", magnitude_before[k],
                             magnitude_after[k]));
    end
    finish_test();
  endtask

  // Path A's D grows by 400 and returns to 0 while every channel tracks with its code loop closed.
  // Path B arrives 400 samples after path A, so it lines up with path A only while D_A is 400.

  static task shift_path_a(longint s, int new_a, output longint switch_cycle);
    write_deskew(new_a, deskew_in_use[1]);
    switch_cycle = deskew_switch_cycle(s, new_a);
    shift_cycle.push_back(switch_cycle + 2);
    shift_step.push_back(new_a - deskew_in_use[0]);
    deskew_in_use[0] = new_a;
  endtask

  // A strobe that takes the D already pending must leave the switch in cycle c. The first strobe
  // after the writer is free snapshots every replica while it still stands still (or runs at
  // twice its rate), which places the start of its motion to the cycle. A third strobe is
  // optional (0 for none).
  static task second_strobe(longint s, longint second, longint third, longint switch_cycle);
    longint moving_strobe;
    int     step;

    step = shift_step[shift_step.size() - 1];
    plan_strobe(second);
    if (third > 0)
      plan_strobe(third);
    moving_strobe = s + 60 + 32 * longint'(channels - 1);
    if (moving_strobe + 3 > switch_cycle + 2 + (step < 0 ? -step : step) - 20)
      bench_fail($sformatf("no strobe fits the replica's motion after the switch in cycle %0d", switch_cycle));
    plan_strobe(moving_strobe);
    deskew_check_strobe = moving_strobe;
    deskew_check_value[0] = deskew_in_use[0];
    deskew_check_value[1] = deskew_in_use[1];
    deskew_check_seen = 1'b0;
    $display("D_A to %0d at the strobe of cycle %0d, switch in cycle %0d, same D again at %0d%s, snapshot at %0d",
             deskew_in_use[0], s, switch_cycle, second, third > 0 ? $sformatf(" and %0d", third) : "",
             moving_strobe + 3);
    run_until(moving_strobe + WRITER_BUSY + 600);
    if (!deskew_check_seen)
      bench_fail($sformatf("no record of the strobe of cycle %0d", moving_strobe));
  endtask

  static task test_code_shift();
    longint strobes [$];
    longint switch_cycle;

    watchdog_us = 900.0;
    noise_amplitude = 1.2;
    path_delay[0] = 0;
    path_delay[1] = 400;
    // code rates below half a chip a cycle, as a decrease of D_A requires
    for (int i = 0; i < 3; i++)
      add_satellite(i, satellite_prn(i), 2.4, 2.0, -longint'(random_range(0, 50000)), longint'(random_word()),
                    64'h6000_0000 + 64'h0800_0000 * i, 1100.0 * (i - 1), 6.0, random_word(), random_word());
    release_resets();
    common_setup(0, loop_gain(12, 16, 11, 23, 23, 31), 0, 0, 1'b1);
    for (int c = 0; c < channels; c++)
      start_channel(c, c % 3, 0, 0, 0.0);
    lock_check = 1'b1;
    lock_deskew_first = 0;
    plan_strobes(s_now() + 600, 4, 1300, 1600, strobes);

    // up, the same D again 6 cycles before the switch
    run_until(strobes[2] + 60);
    shift_path_a(strobes[3], 400, switch_cycle);
    second_strobe(strobes[3], switch_cycle - 6, 0, switch_cycle);
    plan_strobes(s_now() + 400, 5, 1300, 1600, strobes);

    // down, the same D again 8 cycles after the first strobe and in the switch cycle itself
    run_until(strobes[7] + 60);
    shift_path_a(strobes[8], 0, switch_cycle);
    second_strobe(strobes[8], strobes[8] + 8, switch_cycle - 2, switch_cycle);
    plan_strobes(s_now() + 400, 4, 1300, 1600, strobes);
    finish_test();

    for (int c = 0; c < channels; c++)
      for (int e = 0; e < 2; e++) begin
        if (lock_count[c][e] < 3)
          bench_fail($sformatf("channel %0d has %0d snapshots judged after code shift %0d, expected 3 or more",
                               c, lock_count[c][e], e));
        if (window_count[c][e] == 0)
          bench_fail($sformatf("channel %0d has no snapshot judged while code shift %0d moves its replica", c, e));
        if (retime_count[c][e] == 0)
          bench_fail($sformatf("no record of channel %0d shows the dump of code shift %0d", c, e));
      end
    $display("code lock within %0.3f chips of path A over both shifts, during and after each", lock_error_max);

    // The code loop at both levels rides on this run, since the design allows no more bench runs
    lock_check = 1'b0;
    watchdog_us = 25000.0;
    code_loop_levels();
  endtask

  // One path fades to noise and returns, first path A, then path B

  static function bit every_channel_reached();
    for (int c = 0; c < channels; c++)
      if (!hold_reached[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // one record a strobe, about one update of every channel, until each channel has shown the state
  static task wait_hold_state(bit held, int limit, string when);
    longint s;

    hold_wanted = held;
    for (int c = 0; c < channels; c++)
      hold_reached[c] = 1'b0;
    for (int k = 0; k < limit && !failed; k++) begin
      if (every_channel_reached())
        return;
      s = s_now() + 100;
      if (s < last_strobe() + FADE_STROBE_GAP)
        s = last_strobe() + FADE_STROBE_GAP;
      plan_strobe(s);
      run_until(s + WRITER_BUSY + 300);
    end
    if (!every_channel_reached())
      bench_fail($sformatf("differential loop of some channel not %s %s", held ? "held" : "released", when));
  endtask

  static task strobes_for_settling(int count);
    longint s;

    for (int k = 0; k < count && !failed; k++) begin
      s = s_now() + 100;
      if (s < last_strobe() + FADE_STROBE_GAP)
        s = last_strobe() + FADE_STROBE_GAP;
      plan_strobe(s);
      run_until(s + WRITER_BUSY + 300);
    end
  endtask

  static task fade_path(int path, string name);
    int held_before [MAX_CHANNELS];
    real amplitude [MAX_SATELLITES];

    for (int c = 0; c < channels; c++)
      held_before[c] = constant_records[c];
    for (int i = 0; i < MAX_SATELLITES; i++) begin
      amplitude[i] = sat_amplitude[i][path];
      sat_amplitude[i][path] = 0.0;
    end
    wait_hold_state(1'b1, 80, {"with path ", name, " faded"});
    strobes_for_settling(6);
    for (int c = 0; c < channels; c++)
      if (constant_records[c] - held_before[c] < 4)
        bench_fail($sformatf("channel %0d shows %0d held updates in a row with path %s faded, expected 4 or more",
                             c, constant_records[c] - held_before[c], name));
    for (int i = 0; i < MAX_SATELLITES; i++)
      sat_amplitude[i][path] = amplitude[i];
    wait_hold_state(1'b0, 30, {"after path ", name, " returns"});
  endtask

  static task test_fade();
    bit [31:0] phase;

    watchdog_us = 4000.0;
    // Noise near full scale and 2,112-cycle code epochs give the power averages enough counts for
    // weights near 512 on noise alone.
    noise_amplitude = 6.0;
    path_delay[0] = 0;
    path_delay[1] = 31;
    phase = random_word();
    add_satellite(0, satellite_prn(0), 0.3, 0.3, -3000, longint'(random_word()), 64'h7C00_0000, 1500.0, 4.0,
                  phase, phase + 32'h0800_0000);
    phase = random_word();
    add_satellite(1, satellite_prn(1), 0.3, 0.3, -8000, longint'(random_word()), 64'h7800_0000, -2200.0, -3.0,
                  phase, phase - 32'h0800_0000);
    release_resets();
    // carrier integrator open and a small proportional gain, so that F_A stays near its exact seed
    common_setup(0, loop_gain(14, 31, 8, 29, 31, 31), 31, 0, 1'b1);
    for (int c = 0; c < channels; c++)
      start_channel(c, c % 2, 0, 0, 0.0);
    fade_check = 1'b1;
    wait_hold_state(1'b0, 30, "with both paths strong");
    strobes_for_settling(16);
    carrier_tolerance = int'(FADE_TOLERANCE_HZ * 4294967296.0 / SAMPLE_RATE_HZ);
    carrier_error_max = 0;

    fade_path(0, "A");
    fade_path(1, "B");
    finish_test();
    $display("F_B within %0.1f Hz of path B's carrier after settling", real'(carrier_error_max) *
             SAMPLE_RATE_HZ / 4294967296.0);
  endtask

  // PRN written while a channel runs: the next two records still correlate against the PRN of
  // its start, and show that PRN, while the register reads the new value
  static task prn_written_while_running(int channel, ref longint strobes [$]);
    logic [31:0] data;
    int          written;

    if (!record_seen[channel])
      bench_fail($sformatf("no record of channel %0d before its PRN write", channel));
    prn_started[channel] = int'(record_word[channel][0][20:16]);
    written = prn_started[channel] == 17 ? 18 : 17;
    prn_magnitude_min[channel] = dump_size(record_word[channel][12]) / 2;
    if (dump_size(record_word[channel][13]) / 2 < prn_magnitude_min[channel])
      prn_magnitude_min[channel] = dump_size(record_word[channel][13]) / 2;
    if (prn_magnitude_min[channel] < 4)
      bench_fail($sformatf("channel %0d prompt dumps too small to judge a PRN write", channel));

    write_channel(channel, REG_PRN, 32'(written));
    reg_read(channel_address(channel, REG_PRN), data);
    if (data !== 32'(written))
      bench_fail($sformatf("channel %0d PRN reads 0x%08h after writing %0d", channel, data, written));
    prn_records[channel] = 0;
    prn_watch[channel] = 1'b1;
    // two code epochs first, so that both records hold dumps taken after the write
    plan_strobes(s_now() + 2 * 1023 * TWO_32 / sat_code_rate[aligned_satellite[channel]] + 200, 2, 1500, 1700,
                 strobes);
    run_until(strobes[strobes.size() - 1] + WRITER_BUSY + 900);
    prn_watch[channel] = 1'b0;
    if (prn_records[channel] != 2)
      bench_fail($sformatf("%0d records of channel %0d judged after its PRN write, expected 2", prn_records[channel],
                           channel));
  endtask

  // Channel starts with Doppler and a code offset while other channels dump

  static task test_channel_start();
    longint strobes [$];
    int     target [4] = '{1, 2, 3, 1};
    longint offset [4] = '{64'h4000_0000, -64'h3000_0000, 64'h2000_0000, 64'h6000_0000};
    int     sample_offset [4] = '{0, 1, -1, 2};
    longint dump;
    longint slot;
    longint n;
    int     channel;

    watchdog_us = 700.0;
    noise_amplitude = 1.2;
    path_delay[0] = 0;
    path_delay[1] = 61;
    add_satellite(0, satellite_prn(0), 2.2, 1.8, -1000, longint'(random_word()), 64'hD000_0000, 500.0, 5.0,
                  random_word(), random_word());
    add_satellite(1, satellite_prn(1), 1.8, 1.8, -7000, longint'(random_word()), 64'hE000_0000, 2000.0,
                  -7.0, random_word(), random_word());
    add_satellite(2, satellite_prn(2), 1.8, 1.6, -3000, longint'(random_word()), 64'hE800_0000, 3500.0,
                  3.0, random_word(), random_word());
    add_satellite(3, satellite_prn(3), 1.6, 1.8, -2000, longint'(random_word()), 64'hF400_0000, -5000.0,
                  0.0, random_word(), random_word());
    release_resets();
    common_setup(1, loop_gain(12, 16, 11, 23, 22, 31), 61, 0, 1'b1);
    // the last four channels start while the others track one satellite
    for (int c = 0; c < channels - 4; c++)
      start_channel(c, 0, 0, 0, 0.0);
    plan_strobes(s_now() + 500, 3, 1500, 1700, strobes);
    run_until(strobes[2] + WRITER_BUSY + 900);
    prn_written_while_running(0, strobes);

    for (int j = 0; j < 4; j++) begin
      // the started channel's init slot comes in the round that updates the tracking channels
      channel = channels - 4 + j;
      dump = predict_dump(0, s_now() + 700);
      n = ceil_div(dump + 1 - 256, 32);
      while (n % channels != channel)
        n++;
      slot = 256 + 32 * n;
      write_seeds(channel, target[j], slot + 200, offset[j], sample_offset[j], 60.0);
      wait_s(slot - 150);
      reg_write(channel_address(channel, REG_CTRL), 32'h1);
      if (s_now() > slot - 40)
        bench_fail("bench was late for the timed start");
      $display("channel %0d started for the init slot at %0d, channel 0 dumps at %0d", channel, slot, dump);
      plan_strobes(dump + 700, 1, 0, 0, strobes);
      run_until(dump + 700 + WRITER_BUSY + 900);
    end
    plan_strobes(s_now() + 200, 6, 1300, 1700, strobes);
    finish_test();
  endtask

  // Restart after counted epochs

  static task restart_channels();
    logic [3:0] status;
    bit         stopped;
    longint     s;

    for (int c = 0; c < channels; c++) begin
      if (!record_seen[c] || record_word[c][2][31:16] == 16'h0)
        bench_fail($sformatf("channel %0d has counted no code epoch before its restart", c));
      stop_channel(c);
    end

    stopped = 1'b0;
    for (int k = 0; k < 30 && !stopped && !failed; k++) begin
      run_until(s_now() + 100);
      stopped = 1'b1;
      for (int c = 0; c < channels; c++) begin
        read_channel_status(c, status);
        if (status != 4'b0000)
          stopped = 1'b0;
      end
    end
    if (!stopped)
      bench_fail("a channel still runs long after its stop command");

    // a record with every channel stopped
    s = s_now() + 100;
    plan_strobe(s);
    run_until(s + WRITER_BUSY + 60);
  endtask

  // snapshot epoch counters count from the new start
  static task check_restarted_records();
    longint strobes [$];
    longint epochs;

    plan_strobes(s_now() + 300, 3, 1200, 1500, strobes);
    run_until(last_strobe() + WRITER_BUSY + 60);
    for (int c = 0; c < channels; c++) begin
      if (!record_seen[c] || record_strobe[c] + 3 < aligned_start[c]) begin
        bench_fail($sformatf("no record of channel %0d after its restart", c));
        continue;
      end
      epochs = (record_strobe[c] + 3 - aligned_start[c]) / 1023 + 1;
      if (longint'(record_word[c][2][31:16]) > epochs)
        bench_fail($sformatf("channel %0d counts %0d code epochs %0d cycles after its restart", c,
                             record_word[c][2][31:16], record_strobe[c] + 3 - aligned_start[c]));
    end
  endtask

  // Adjacent channels dumping in one round, at drifting offsets, then every channel restarted

  static task test_adjacent();
    longint strobes [$];
    int     offsets [4] = '{0, 1, 13, 33};
    int     map [8] = '{0, 0, 1, 2, 3, 3, 2, 1};
    longint phase;

    watchdog_us = 700.0;
    noise_amplitude = 1.2;
    path_delay[0] = 0;
    path_delay[1] = 7;
    phase = longint'(random_word());
    for (int i = 0; i < 4; i++)
      add_satellite(i, satellite_prn(i), 1.6, 1.5, -20000 + offsets[i], phase,
                    64'hE000_0000 + 64'h0040_0000 * i, 700.0 * i - 1000.0, -4.0, random_word(), random_word());
    release_resets();
    common_setup(1, loop_gain(12, 16, 11, 23, 23, 31), 7, 0, 1'b1);
    for (int c = 0; c < channels; c++)
      start_channel(c, map[c % 8], 0, 0, 0.0);
    plan_strobes(s_now() + 400, 14, 1200, 1500, strobes);
    run_until(last_strobe() + WRITER_BUSY + 60);

    // every channel again on another satellite
    restart_channels();
    for (int c = 0; c < channels; c++)
      start_channel(c, map[(c + 3) % 8], 0, 0, 30.0);
    check_restarted_records();
    finish_test();
    if (update_interval_count < 8)
      bench_fail($sformatf("only %0d adjacent updates in one round", update_interval_count));
    $display("%0d adjacent channel pairs updated in consecutive slots", update_interval_count);
  endtask

  // Strobe pairs one round apart, the first at every slot phase

  static function bit position_planned(longint positions [$], longint position);
    foreach (positions[i])
      if (positions[i] == position)
        return 1'b1;
    return 1'b0;
  endfunction

  // The first strobe of a pair is placed by its position in the round, 32 * slot + slot cycle. It
  // visits every slot cycle, taking the slots in turn, and then cycles 21 and 22 of every slot, the
  // last whose second strobe finds the writer still reading and the first that finds it done.
  static task test_strobe_pairs();
    longint positions [$];
    longint round;
    longint first;
    longint s;
    int     skip_slot;
    int     slot;
    int     cycle;
    int     epochs_before;
    int     epochs_after;
    int     ignored_now;
    bit     ignored [MAX_CHANNELS][32];
    bit     taken [MAX_CHANNELS][32];
    bit     slot_ignored;
    bit     slot_taken;
    bit     cycle_seen;
    string  ignored_cycles;
    string  taken_cycles;
    logic [31:0] count_start;
    logic [31:0] count_before;
    logic [31:0] count_after;

    // a diagnostic run leaves out one slot, to see the coverage check below fail
    if (!$value$plusargs("skip_slot=%d", skip_slot))
      skip_slot = -1;

    round = 32 * channels;
    for (int j = 0; j < 32; j++)
      positions.push_back(32 * (j % channels) + j);
    for (int n = 0; n < channels; n++)
      for (int j = 21; j <= 22; j++)
        if (!position_planned(positions, 32 * n + j))
          positions.push_back(32 * n + j);
    for (int i = positions.size() - 1; i >= 0; i--)
      if (positions[i] / 32 == skip_slot)
        positions.delete(i);
    for (int n = 0; n < MAX_CHANNELS; n++)
      for (int j = 0; j < 32; j++) begin
        ignored[n][j] = 1'b0;
        taken[n][j] = 1'b0;
      end

    watchdog_us = 300.0 + 16.0 * real'(positions.size());
    noise_amplitude = 1.5;
    path_delay[0] = 0;
    path_delay[1] = 3;
    four_satellites(2.0, 1.7);
    release_resets();
    common_setup(0, loop_gain(12, 16, 11, 23, 24, 31), 3, 0, 1'b1);
    for (int c = 0; c < channels; c++)
      start_channel(c, (c / 2) % 4, 0, 0, 0.0);
    run_until(s_now() + 1500);

    count_start = model_strobe_count();
    foreach (positions[i]) begin
      // both banks free, so that only the writer decides about the second strobe
      while (!failed && (model_epochs_done() != next_epoch || sw_owned[0] || sw_owned[1]))
        run_until(s_now() + 16);
      first = s_now() + 60;
      if (first < last_strobe() + WRITER_BUSY + 40)
        first = last_strobe() + WRITER_BUSY + 40;
      s = first;
      while ((s - 256) % round != positions[i])
        s++;

      count_before = model_strobe_count();
      epochs_before = model_epochs_done();
      plan_strobe(s);
      plan_strobe(s + round);
      run_until(s + round + WRITER_BUSY);
      check_strobe_count();
      count_after = model_strobe_count();
      epochs_after = model_epochs_done();

      // phase of the strobe as driven
      slot = int'(((s - 256) / 32) % channels);
      cycle = int'((s - 256) % 32);
      ignored_now = int'(count_after[15:0] - count_before[15:0]);
      if (count_after[31:16] != count_before[31:16])
        bench_fail($sformatf("strobe pair in slot %0d cycle %0d dropped an epoch", slot, cycle));
      else if (ignored_now == 1 && epochs_after - epochs_before == 1)
        ignored[slot][cycle] = 1'b1;
      else if (ignored_now == 0 && epochs_after - epochs_before == 2)
        taken[slot][cycle] = 1'b1;
      else
        bench_fail($sformatf("strobe pair in slot %0d cycle %0d: %0d strobes ignored, %0d epochs completed",
                             slot, cycle, ignored_now, epochs_after - epochs_before));
    end
    finish_test();
    count_after = model_strobe_count();
    $display("strobe pairs: %0d second strobes ignored, %0d dropped", count_after[15:0] - count_start[15:0],
             count_after[31:16] - count_start[31:16]);
    if (count_after[15:0] == count_start[15:0])
      bench_fail("no strobe of a pair was ignored");

    // coverage of the round
    $display("strobe pairs over the %0d slots of a %0d-cycle round, by slot cycle of the first strobe:",
             channels, round);
    for (int n = 0; n < channels; n++) begin
      ignored_cycles = "";
      taken_cycles = "";
      for (int j = 0; j < 32; j++) begin
        if (ignored[n][j])
          ignored_cycles = {ignored_cycles, $sformatf(" %0d", j)};
        if (taken[n][j])
          taken_cycles = {taken_cycles, $sformatf(" %0d", j)};
      end
      $display("  slot %0d: second strobe ignored at%s, taken at%s", n,
               ignored_cycles == "" ? " none" : ignored_cycles, taken_cycles == "" ? " none" : taken_cycles);
    end
    for (int n = 0; n < channels; n++) begin
      slot_ignored = 1'b0;
      slot_taken = 1'b0;
      for (int j = 0; j < 32; j++) begin
        slot_ignored = slot_ignored | ignored[n][j];
        slot_taken = slot_taken | taken[n][j];
      end
      if (!slot_ignored || !slot_taken)
        bench_fail($sformatf("slot %0d of the round has no strobe pair whose second strobe is %s", n,
                             slot_ignored ? "taken" : "ignored"));
    end
    for (int j = 0; j < 32; j++) begin
      cycle_seen = 1'b0;
      for (int n = 0; n < channels; n++)
        cycle_seen = cycle_seen | ignored[n][j] | taken[n][j];
      if (!cycle_seen)
        bench_fail($sformatf("no strobe pair starts in slot cycle %0d", j));
    end
  endtask

  // Core reset while software holds a bank, then the APB reset

  static task test_reset_banks();
    longint strobes [$];
    logic [31:0] data;
    logic [31:0] status;
    bit          slverr;
    bit          aborted;
    int          held;

    watchdog_us = 700.0;
    noise_amplitude = 1.5;
    path_delay[0] = 0;
    path_delay[1] = 12;
    four_satellites(2.0, 1.7);
    release_resets();
    common_setup(0, loop_gain(12, 16, 11, 23, 24, 31), 12, 0, 1'b1);
    for (int c = 0; c < 4; c++)
      start_channel(c, c, 0, 0, 0.0);
    plan_strobes(s_now() + 400, 3, 1300, 1500, strobes);
    run_until(strobes[1] + WRITER_BUSY + 900);

    // hold the bank of the last epoch, then reset the core while the writer fills the other one
    hold_banks = 1'b1;
    run_until(strobes[2] + WRITER_BUSY + 100);
    while (!failed && !(sw_owned[0] || sw_owned[1]))
      run_until(s_now() + 50);
    strobes.delete();
    plan_strobes(s_now() + 100, 1, 0, 0, strobes);
    wait_s(strobes[0] + 150);
    if (irq !== 1'b1)
      bench_fail("irq low while software holds a bank");
    pulse_core_reset(47.0);

    // an access in the first apb_clk cycle after the core reset ends
    @(posedge apb_clk);
    apb_done_time = $realtime;
    apb_transfer(1'b0, ADDR_LOOP_GAIN, '0, data, slverr, aborted);
    if (!slverr)
      bench_fail("access in the first apb_clk cycle after the core reset ends without apb_pslverr");
    reg_read(ADDR_GSTATUS, status);
    if (status[9:8] != 2'b00)
      bench_fail($sformatf("banks 0b%02b still owned by software after the core reset", status[9:8]));
    if (irq !== 1'b0)
      bench_fail("irq high after the core reset");
    wait (s_valid);
    wait_core_out_of_reset();
    reg_read_error(12'h800, 1'b1);
    reg_read_error(12'hC00, 1'b1);
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[0] !== 1'b1)
      bench_fail("IRQ_ENABLE lost in a core reset");
    reg_read(ADDR_LOOP_GAIN, data);
    if (data !== 32'h0)
      bench_fail($sformatf("LOOP_GAIN reads 0x%08h after the core reset", data));
    reg_read(channel_address(1, REG_CARRIER_SEED), data);
    if (data !== 32'h0)
      bench_fail($sformatf("CARRIER_SEED reads 0x%08h after the core reset", data));
    reg_read(channel_address(1, REG_CTRL), data);
    if (data[3:0] !== 4'h0)
      bench_fail($sformatf("channel 1 CTRL status 0x%0h after the core reset", data[3:0]));
    check_strobe_count();

    // traffic again, then the APB reset while a bank is held
    hold_banks = 1'b0;
    common_setup(0, loop_gain(12, 16, 11, 23, 24, 31), 12, 0, 1'b1);
    for (int c = 0; c < 4; c++)
      start_channel(c, c, 0, 0, 0.0);
    strobes.delete();
    plan_strobes(s_now() + 400, 3, 1300, 1500, strobes);
    run_until(strobes[1] + WRITER_BUSY + 900);
    hold_banks = 1'b1;
    run_until(strobes[2] + WRITER_BUSY + 100);
    while (!failed && !(sw_owned[0] || sw_owned[1]))
      run_until(s_now() + 50);
    held = int'(sw_owned[0]) + int'(sw_owned[1]);

    @(posedge apb_clk);
    #3.0;
    assert_apb_reset();
    #50.0;
    apb_rst_n = 1'b1;
    // an access in the first apb_clk cycle after the APB reset ends
    @(posedge apb_clk);
    apb_done_time = $realtime;
    apb_transfer(1'b0, ADDR_LOOP_GAIN, '0, data, slverr, aborted);
    if (slverr || aborted || data !== loop_gain(12, 16, 11, 23, 24, 31))
      bench_fail($sformatf("access after the APB reset: apb_pslverr %0d, data 0x%08h", slverr, data));
    if (apb_last_waits > BRIDGE_WAIT_MAX + 3)
      bench_fail($sformatf("access after the APB reset waits %0d cycles", apb_last_waits));
    reg_read(ADDR_GSTATUS, status);
    if (status[9:8] != 2'b00)
      bench_fail($sformatf("banks 0b%02b still owned by software after the APB reset", status[9:8]));
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[0] !== 1'b0)
      bench_fail("IRQ_ENABLE kept through the APB reset");
    if (irq !== 1'b0)
      bench_fail("irq high after the APB reset");
    reg_read(ADDR_DESKEW, data);
    if (data !== 32'h0000_000C)
      bench_fail($sformatf("DESKEW reads 0x%08h after the APB reset", data));
    $display("APB reset returned %0d held banks", held);

    // epochs go on from where they were
    hold_banks = 1'b0;
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    strobes.delete();
    plan_strobes(s_now() + 300, 4, 1300, 1500, strobes);
    finish_test();
  endtask

  // Short core reset pulses and APB resets across the phases of apb_clk

  static task set_pattern_addresses();
    // element by element: Verilator 5.046 drops function results inside an array pattern
    pattern_address[0] = ADDR_DESKEW;
    pattern_address[1] = ADDR_DSP_CONFIG;
    pattern_address[2] = ADDR_LOOP_GAIN;
    pattern_address[3] = channel_address(0, REG_PRN);
    pattern_address[4] = channel_address(1, REG_CARRIER_SEED);
    pattern_address[5] = channel_address(3, REG_CODE_RATE_SEED);
    pattern_address[6] = channel_address(5, REG_CODE_PHASE_SEED);
    pattern_address[7] = channel_address(channels - 1, REG_START_COUNT);
    pattern_mask[0] = 32'h1FFF_1FFF;
    pattern_mask[1] = 32'h0000_0007;
    pattern_mask[2] = 32'h3FFF_FFFF;
    pattern_mask[3] = 32'h0000_001F;
    for (int r = 4; r < PATTERN_REGISTERS; r++)
      pattern_mask[r] = 32'hFFFF_FFFF;
  endtask

  static function logic [31:0] pattern_for(int r, int k);
    logic [31:0] value;

    value = (32'h1357_9BDF * 32'(k + 3) + 32'h0F0F_0F0F * 32'(r)) & pattern_mask[r];
    if (r == 0)
      value = value & 32'h0FFF_0FFF;
    return value;
  endfunction

  static task write_pattern(int k);
    for (int r = 0; r < PATTERN_REGISTERS; r++) begin
      pattern_value[r] = pattern_for(r, k);
      reg_write(pattern_address[r], pattern_value[r]);
    end
  endtask

  static task check_pattern(int changed, logic [31:0] new_value, string when);
    logic [31:0] data;

    for (int r = 0; r < PATTERN_REGISTERS; r++) begin
      reg_read(pattern_address[r], data);
      data = data & pattern_mask[r];
      if (r == changed && data === new_value)
        pattern_value[r] = new_value;
      else if (data !== pattern_value[r])
        bench_fail($sformatf("register 0x%03h reads 0x%08h %s, expected 0x%08h", pattern_address[r], data,
                             when, pattern_value[r]));
    end
  endtask

  static function logic [31:0] nonzero_pattern(int r, int k);
    logic [31:0] value;

    value = pattern_for(r, k);
    return value != 32'h0 ? value : 32'h1;
  endfunction

  // A core reset of 3 to 42 ns under a waiting bridge transfer. The transfer ends once, with
  // apb_pslverr unless the core had already answered, and a read that ends without it carries the
  // value from before the reset, because the core's registers read 0 afterwards.
  static task sweep_core_pulse(int point, bit write);
    int          r;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    bit          slverr;
    bit          aborted;
    realtime     start;
    realtime     fall;
    realtime     offset;
    realtime     width;
    string       where;

    r = point % PATTERN_REGISTERS;
    old_value = nonzero_pattern(r, point + 40);
    reg_write(pattern_address[r], old_value);
    value = nonzero_pattern(r, point + 90);
    offset = 7.3 * point + 0.5;
    width = 3.0 + 7.7 * (point % 6);
    @(posedge apb_clk);
    start = $realtime;
    apb_done_time = start;
    fork
      apb_transfer(write, pattern_address[r], value, data, slverr, aborted);
      begin
        #(offset);
        forget_core_state();
        away_from_core_edge();
        fall = $realtime;
        core_rst_n = 1'b0;
        #(width);
        away_from_core_edge();
        core_rst_n = 1'b1;
      end
    join
    where = $sformatf("bridge %s of 0x%03h with core_rst_n falling %0.1f ns after its first edge",
                      write ? "write" : "read", pattern_address[r], fall - start);

    if (aborted)
      bench_fail({where, ": cut short"});
    if (apb_last_waits > BRIDGE_WAIT_MAX + 2)
      bench_fail($sformatf("%s: %0d wait states", where, apb_last_waits));
    if (fall > apb_done_time) begin
      if (slverr)
        bench_fail({where, ": completed before the reset but ends with apb_pslverr"});
      if (!write && (data & pattern_mask[r]) !== old_value)
        bench_fail($sformatf("%s: completed before the reset, reads 0x%08h, expected 0x%08h", where, data,
                             old_value));
    end else begin
      // the core cannot have seen a request that left the APB side after its reset began
      if (fall < start + 30.0 && !slverr)
        bench_fail({where, ": ends without apb_pslverr"});
      if (!slverr && !write && (data & pattern_mask[r]) !== old_value)
        bench_fail($sformatf("%s: ends without apb_pslverr and reads 0x%08h, expected 0x%08h", where, data,
                             old_value));
      if (slverr)
        reset_errors++;
      else
        reset_served++;
    end

    wait (s_valid);
    wait_core_out_of_reset();
    for (int i = 0; i < PATTERN_REGISTERS; i++)
      pattern_value[i] = 32'h0;
    check_pattern(-1, '0, {"after a ", where});
  endtask

  // Accesses next to the end of a core reset: the core-in-reset flag clears at the fourth apb_clk
  // edge after the core's own reset ends (second core_clk edge after core_rst_n rises), so a
  // transfer whose setup phase ends at that edge fails and one that starts right after it
  // completes. A release within 1 ns of an apb_clk edge is not judged.
  static task access_after_core_reset(int point, bit after_flag);
    int          r;
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    realtime     rise;
    realtime     core_release;
    string       where;

    r = (point + 5) % PATTERN_REGISTERS;
    @(posedge apb_clk);
    #(2.0 + 1.7 * (point % 10));
    forget_core_state();
    away_from_core_edge();
    core_rst_n = 1'b0;
    #(3.0 + 6.5 * (point % 7));
    while ($realtime - last_apb_edge < 1.0 || last_apb_edge + 20.0 - $realtime < 1.0 ||
           $realtime - last_core_edge < 0.4 || last_core_edge + core_half_ns - $realtime < 0.4)
      #0.5;
    rise = $realtime;
    core_rst_n = 1'b1;
    wait (release_2);
    core_release = $realtime;
    if (core_release - last_apb_edge < 1.0 || last_apb_edge + 20.0 - core_release < 1.0) begin
      wait (s_valid);
      wait_core_out_of_reset();
      return;
    end
    release_points++;

    repeat (after_flag ? 4 : 3) @(posedge apb_clk);
    where = $sformatf("read of 0x%03h starting %0.1f ns after core_rst_n rises, %0.1f ns after the core's reset ends",
                      pattern_address[r], $realtime - rise, $realtime - core_release);
    apb_done_time = $realtime;
    apb_transfer(1'b0, pattern_address[r], '0, data, slverr, aborted);
    if (aborted || apb_last_waits > BRIDGE_WAIT_MAX + 2)
      bench_fail($sformatf("%s: aborted %0d, %0d wait states", where, aborted, apb_last_waits));
    if (after_flag && (slverr || data !== 32'h0))
      bench_fail($sformatf("%s, after the flag clears: apb_pslverr %0d, data 0x%08h", where, slverr, data));
    if (!after_flag && !slverr)
      bench_fail({where, ", before the flag clears: ends without apb_pslverr"});

    wait (s_valid);
    wait_core_out_of_reset();
  endtask

  static task sweep_apb_reset(int point, bit write);
    int          r;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    bit          slverr;
    bit          aborted;
    realtime     offset;

    r = (point + 3) % PATTERN_REGISTERS;
    value = pattern_for(r, point + 90);
    old_value = pattern_value[r];
    offset = 21.0 * point + 0.5;
    @(posedge apb_clk);
    apb_done_time = $realtime;
    fork
      apb_transfer(write, pattern_address[r], value, data, slverr, aborted);
      begin
        #(offset);
        assert_apb_reset();
        #25.0;
        apb_rst_n = 1'b1;
      end
    join
    if (!aborted && slverr)
      bench_fail($sformatf("bridge %s ends with apb_pslverr, APB reset %0.1f ns into it",
                           write ? "write" : "read", offset));
    if (!aborted && !write && (data & pattern_mask[r]) !== old_value)
      bench_fail($sformatf("bridge read returns 0x%08h, APB reset %0.1f ns into it", data, offset));
    if (!aborted && write) begin
      pattern_value[r] = value;
      old_value = value;
    end

    // an access in the first apb_clk cycle after the APB reset ends
    @(posedge apb_clk);
    apb_done_time = $realtime;
    apb_transfer(1'b0, pattern_address[(r + 1) % PATTERN_REGISTERS], '0, data, slverr, aborted);
    if (slverr || aborted)
      bench_fail("access in the first apb_clk cycle after the APB reset does not complete");
    if ((data & pattern_mask[(r + 1) % PATTERN_REGISTERS]) !== pattern_value[(r + 1) % PATTERN_REGISTERS])
      bench_fail($sformatf("access after the APB reset reads 0x%08h", data));
    if (apb_last_waits > BRIDGE_WAIT_MAX + 3)
      bench_fail($sformatf("access after the APB reset waits %0d cycles", apb_last_waits));

    check_pattern(write ? r : -1, value, $sformatf("after an APB reset %0.1f ns into a bridge %s", offset,
                                                    write ? "write" : "read"));
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data !== 32'h0)
      bench_fail("IRQ_ENABLE kept through the APB reset");
  endtask

  static task test_reset_sweep();
    watchdog_us = 700.0;
    noise_amplitude = 2.0;
    release_resets();
    wait_core_out_of_reset();
    set_pattern_addresses();

    for (int point = 0; point < 20; point++) begin
      sweep_core_pulse(point, 1'b1);
      sweep_core_pulse(point, 1'b0);
      access_after_core_reset(point, 1'b0);
      access_after_core_reset(point, 1'b1);
    end
    $display("core reset under a waiting transfer: %0d ended with apb_pslverr, %0d served before it",
             reset_errors, reset_served);
    $display("%0d accesses judged against the end of the core-in-reset flag", release_points);
    if (reset_errors == 0)
      bench_fail("no waiting transfer was ended by a core reset");
    if (release_points < 30)
      bench_fail($sformatf("only %0d of 40 accesses after a core reset were judged", release_points));

    write_pattern(1);
    for (int point = 0; point < 20; point++) begin
      sweep_apb_reset(point, 1'b1);
      sweep_apb_reset(point, 1'b0);
    end
    epochs_checked = 0;
  endtask

  // Bank hand-over, drops, ignored strobes and strobe spacing

  static task test_banks();
    longint strobes [$];
    logic [31:0] status;
    logic [31:0] data;
    int          spacing [10] = '{1, 2, 100, 250, 270, 280, 286, 292, 300, 330};

    watchdog_us = 900.0;
    noise_amplitude = 1.5;
    path_delay[0] = 5;
    path_delay[1] = 0;
    four_satellites(2.0, 1.8);
    release_resets();
    common_setup(2, loop_gain(12, 16, 11, 23, 24, 31), 0, 5, 1'b0);
    for (int c = 0; c < 4; c++)
      start_channel(c, c, 0, 0, 0.0);
    run_until(s_now() + 800);

    // both banks held, then two dropped epochs
    hold_banks = 1'b1;
    plan_strobes(s_now() + 100, 4, 700, 900, strobes);
    run_until(last_strobe() + WRITER_BUSY + 1500);
    service_banks();
    read_gstatus(status);
    if (status[9:8] != 2'b11)
      bench_fail($sformatf("GSTATUS banks 0b%02b with both epochs held", status[9:8]));
    if (irq !== 1'b0)
      bench_fail("irq high with IRQ_ENABLE clear");
    check_strobe_count();

    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    repeat (3) @(posedge apb_clk);
    if (irq !== 1'b1)
      bench_fail("irq low with both banks owned and IRQ_ENABLE set");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // release bank 1 alone: the next epoch must go there
    release_banks(2'b10);
    reg_write(ADDR_BANK_RELEASE, 32'h2);
    read_gstatus(status);
    if (status[9:8] != 2'b01)
      bench_fail($sformatf("GSTATUS banks 0b%02b after releasing bank 1", status[9:8]));
    plan_strobes(s_now() + 200, 1, 0, 0, strobes);
    run_until(last_strobe() + WRITER_BUSY + 1500);
    service_banks();
    read_gstatus(status);
    if (status[9:8] != 2'b11)
      bench_fail($sformatf("GSTATUS banks 0b%02b after a strobe into bank 1", status[9:8]));
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    hold_banks = 1'b0;
    service_banks();
    repeat (4) @(posedge apb_clk);
    read_gstatus(status);
    if (status[9:8] == 2'b00 && irq !== 1'b0)
      bench_fail("irq high after every bank was released");
    reg_read_error(12'h800, 1'b1);
    reg_read(ADDR_BANK_RELEASE, data);
    if (data !== 32'h0)
      bench_fail($sformatf("BANK_RELEASE reads 0x%08h", data));

    // second strobe at growing distance from the first
    for (int k = 0; k < 10; k++) begin
      run_until(s_now() + 200);
      while (!failed && (sw_owned[0] || sw_owned[1] || model_epochs_done() != next_epoch))
        run_until(s_now() + 16);
      plan_strobes(s_now() + 100, 2, spacing[k], spacing[k], strobes);
      run_until(last_strobe() + WRITER_BUSY);
    end

    // three strobes in consecutive cycles
    plan_strobes(s_now() + 100, 3, 1, 1, strobes);
    finish_test();
  endtask

  // Register map, error responses and the start command

  static task test_registers();
    longint strobes [$];
    logic [31:0] data;
    logic [31:0] sample_before;
    logic [11:0] unmapped [10] = '{12'h010, 12'h03C, 12'h054, 12'h0FC, 12'h118, 12'h13C, 12'h1FC,
                                   12'h240, 12'h2E0, 12'h7FC};
    logic [31:0] start_count;

    watchdog_us = 500.0;
    noise_amplitude = 1.0;
    path_delay[0] = 0;
    path_delay[1] = 9;
    four_satellites(2.4, 2.0);
    release_resets();
    wait_core_out_of_reset();

    // while the core is in reset only ID and GSTATUS answer
    away_from_core_edge();
    core_rst_n = 1'b0;
    forget_core_state();
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      bench_fail($sformatf("ID reads 0x%08h during the core reset", data));
    read_gstatus(data);
    if (!data[0])
      bench_fail("core-in-reset flag clear during the core reset");
    reg_read_error(ADDR_DESKEW, 1'b0);
    reg_write_raw(ADDR_DSP_CONFIG, 32'h7, 1'b1);
    reg_write_raw(channel_address(4, REG_CTRL), 32'h1, 1'b1);
    reg_read_error(channel_address(4, REG_CTRL), 1'b0);
    away_from_core_edge();
    core_rst_n = 1'b1;
    wait (s_valid);
    wait_core_out_of_reset();
    reg_read(ADDR_DSP_CONFIG, data);
    if (data !== 32'h0)
      bench_fail($sformatf("DSP_CONFIG reads 0x%08h after a write during the core reset", data));
    expect_channel_status(4, 4'b0000, "after a start written during the core reset");

    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      bench_fail($sformatf("ID reads 0x%08h", data));
    reg_write(ADDR_ID, 32'h0);
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      bench_fail("a write changes ID");
    reg_write(ADDR_GSTATUS, 32'hFFFF_FFFF);
    read_gstatus(data);
    if (data[9:8] != 2'b00 || data[0])
      bench_fail($sformatf("GSTATUS reads 0x%08h after a write", data));

    foreach (unmapped[i]) begin
      reg_read_error(unmapped[i], 1'b1);
      reg_write_raw(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    // the first missing channel
    reg_read_error(channel_address(channels, REG_CTRL), 1'b1);
    reg_write_raw(channel_address(channels, REG_CTRL), 32'h1, 1'b1);
    reg_read_error(channel_address(channels, REG_START_COUNT), 1'b1);
    reg_read_error(12'h800, 1'b1);
    reg_read_error(12'hFFC, 1'b1);
    reg_write(ADDR_BANK_RELEASE, 32'h3);
    reg_read(ADDR_BANK_RELEASE, data);
    if (data !== 32'h0)
      bench_fail($sformatf("BANK_RELEASE reads 0x%08h", data));

    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[0] !== 1'b1)
      bench_fail("IRQ_ENABLE does not keep a one");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data[0] !== 1'b0)
      bench_fail("IRQ_ENABLE does not keep a zero");

    // values above 8184 are stored as 8184
    reg_write(ADDR_DESKEW, 32'hFFFF_FFFF);
    reg_read(ADDR_DESKEW, data);
    if (data[12:0] != 13'd8184 || data[28:16] != 13'd8184)
      bench_fail($sformatf("DESKEW reads 0x%08h after writing all ones", data));
    reg_write(ADDR_DESKEW, 32'h1FF8_1FF7);
    reg_read(ADDR_DESKEW, data);
    if (data[12:0] != 13'd8183 || data[28:16] != 13'd8184)
      bench_fail($sformatf("DESKEW reads 0x%08h after writing 0x1FF81FF7", data));
    reg_write(ADDR_DESKEW, 32'h0009_0000);

    // byte offsets inside a word are ignored
    reg_write(ADDR_DSP_CONFIG + 12'h3, 32'h5);
    reg_read(ADDR_DSP_CONFIG + 12'h1, data);
    if (data[2:0] != 3'h5)
      bench_fail($sformatf("DSP_CONFIG reads 0x%08h", data));
    reg_write(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
    reg_read(ADDR_LOOP_GAIN, data);
    if (data !== 32'h3FFF_FFFF)
      bench_fail($sformatf("LOOP_GAIN reads 0x%08h after writing all ones", data));

    for (int c = 0; c < channels; c++) begin
      reg_write(channel_address(c, REG_PRN), 32'hFFFF_FFE0 | 32'(c * 3));
      reg_write(channel_address(c, REG_CARRIER_SEED), 32'h1111_1111 * 32'(c + 1));
      reg_write(channel_address(c, REG_CODE_RATE_SEED), ~(32'h0101_0101 * 32'(c + 1)));
      reg_write(channel_address(c, REG_CODE_PHASE_SEED), 32'h8000_0001 + 32'(c << 20));
      reg_write(channel_address(c, REG_START_COUNT), 32'hFFFF_0000 + 32'(c));
    end
    for (int c = 0; c < channels; c++) begin
      reg_read(channel_address(c, REG_PRN), data);
      if (data[4:0] != 5'(c * 3))
        bench_fail($sformatf("channel %0d PRN reads 0x%08h", c, data));
      reg_read(channel_address(c, REG_CARRIER_SEED), data);
      if (data !== 32'h1111_1111 * 32'(c + 1))
        bench_fail($sformatf("channel %0d CARRIER_SEED reads 0x%08h", c, data));
      reg_read(channel_address(c, REG_CODE_RATE_SEED), data);
      if (data !== ~(32'h0101_0101 * 32'(c + 1)))
        bench_fail($sformatf("channel %0d CODE_RATE_SEED reads 0x%08h", c, data));
      reg_read(channel_address(c, REG_CODE_PHASE_SEED), data);
      if (data !== 32'h8000_0001 + 32'(c << 20))
        bench_fail($sformatf("channel %0d CODE_PHASE_SEED reads 0x%08h", c, data));
      reg_read(channel_address(c, REG_START_COUNT), data);
      if (data !== 32'hFFFF_0000 + 32'(c))
        bench_fail($sformatf("channel %0d START_COUNT reads 0x%08h", c, data));
      reg_read(channel_address(c, REG_CTRL), data);
      if (data[3:0] !== 4'h0)
        bench_fail($sformatf("channel %0d CTRL status 0x%0h before a start", c, data[3:0]));
    end

    // every PRN code
    for (int prn = 0; prn < 32; prn++) begin
      reg_write(channel_address(prn % channels, REG_PRN), 32'(prn));
      reg_read(channel_address(prn % channels, REG_PRN), data);
      if (data[4:0] != 5'(prn))
        bench_fail($sformatf("PRN reads 0x%08h after writing %0d", data, prn));
    end

    // read-only core registers
    reg_read(ADDR_STROBE_COUNT, sample_before);
    reg_write(ADDR_STROBE_COUNT, 32'hFFFF_FFFF);
    reg_read(ADDR_STROBE_COUNT, data);
    if (data !== 32'h0 || sample_before !== 32'h0)
      bench_fail($sformatf("STROBE_COUNT reads 0x%08h", data));
    sample_before = 32'(s_now());
    reg_write(ADDR_SAMPLE_COUNT, 32'h0);
    reg_read(ADDR_SAMPLE_COUNT, data);
    if (data < sample_before || data > 32'(s_now()))
      bench_fail($sformatf("SAMPLE_COUNT reads %0d between cycles %0d and %0d", data, sample_before, s_now()));

    // a stopped channel with a start count already passed stays armed
    common_setup(0, loop_gain(12, 16, 11, 23, 31, 31), 9, 0, 1'b1);
    write_channel(3, REG_START_COUNT, 32'(s_now() - 100));
    write_channel(3, REG_CTRL, 32'h1);
    expect_channel_status(3, 4'b0011, "with a start count already passed");

    // start and stop in one write: start wins
    write_seeds(2, 1, s_now() + 600, 0, 0, 0.0);
    write_channel(2, REG_CTRL, 32'h3);
    aligned[2] = 1'b1;
    expect_channel_status(2, 4'b0011, "after start and stop in one write");
    reg_read(channel_address(2, REG_START_COUNT), start_count);
    run_until(longint'(start_count) + 17 + 30);
    expect_channel_status(2, 4'b0101, "after its start count");
    start_channel(0, 0, 0, 0, 0.0);
    plan_strobes(s_now() + 500, 5, 1300, 1500, strobes);
    run_until(strobes[2] + WRITER_BUSY);
    stop_channel(0);
    finish_test();
    expect_channel_status(3, 4'b0011, "at the end");
    expect_channel_status(0, 4'b0000, "after a stop");
  endtask

endclass
