// Cycle-based reference model of malvern_dvc for the testbench
module dvc_model #(parameter int NUM_CHANNELS = 8) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       test_mode,
  input logic [3:0] smp_a,
  input logic [3:0] smp_b,
  input logic       epoch_strobe
);

  localparam int RECORD_WORDS = 16 * (NUM_CHANNELS + 1);
  localparam int EPOCH_SLOTS  = 256;
  localparam int HISTORY_BITS = 14;
  localparam int MAX_DESKEW   = 8184;

  localparam bit [1:0] BANK_CORE     = 2'd0;
  localparam bit [1:0] BANK_FILLING  = 2'd1;
  localparam bit [1:0] BANK_SOFTWARE = 2'd2;

  // Reset release
  logic [1:0] reset_sync;
  logic       reset_n;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) reset_sync <= 2'b00;
    else             reset_sync <= {reset_sync[0], 1'b1};

  assign reset_n = test_mode ? core_rst_n : reset_sync[1];

  // Constant tables
  bit [1022:0] ca_code [32];
  bit [15:0]   phasor_cos [256];
  bit [15:0]   phasor_sin [256];
  int          mix_cos [8];
  int          mix_sin [8];

  initial begin
    int taps [64];
    bit [9:0] g1, g2;
    real angle;

    taps = '{2,6, 3,7, 4,8, 5,9, 1,9, 2,10, 1,8, 2,9, 3,10, 2,3, 3,4, 5,6, 6,7, 7,8, 8,9, 9,10,
             1,4, 2,5, 3,6, 4,7, 5,8, 6,9, 1,3, 4,6, 5,7, 6,8, 7,9, 8,10, 1,6, 2,7, 3,8, 4,9};
    mix_cos = '{2, 1, -1, -2, -2, -1, 1, 2};
    mix_sin = '{1, 2, 2, 1, -1, -2, -2, -1};

    // C/A codes, bit i-1 of g1 and g2 is stage i
    for (int prn = 0; prn < 32; prn++) begin
      g1 = 10'h3ff;
      g2 = 10'h3ff;
      for (int k = 0; k < 1023; k++) begin
        ca_code[prn][k] = g1[9] ^ g2[taps[2*prn] - 1] ^ g2[taps[2*prn + 1] - 1];
        g1 = {g1[8:0], g1[2] ^ g1[9]};
        g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
      end
    end

    // Phasor table
    for (int i = 0; i < 256; i++) begin
      angle = 2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 256.0;
      phasor_cos[i] = 16'($rtoi($floor(32767.0 * $cos(angle) + 0.5)));
      phasor_sin[i] = 16'($rtoi($floor(32767.0 * $sin(angle) + 0.5)));
    end
  end

  // Time and core registers
  longint    cycle;
  bit [12:0] deskew_reg [2];
  bit [2:0]  dump_shift;
  bit [29:0] loop_gain;
  bit [15:0] strobes_ignored;
  bit [15:0] epochs_dropped;

  // Pins and sample path
  bit [3:0]  pin_history [2][2**HISTORY_BITS];
  bit        strobe_delay [2];
  bit [3:0]  broadcast [2];
  bit        broadcast_retime [2];
  bit [3:0]  channel_input [2];
  bit        input_retime [2];

  // Deskew change
  bit [12:0] deskew_used [2];
  bit [12:0] deskew_new [2];
  bit        change_pending [2];
  longint    change_switch [2];
  longint    change_capture [2];
  longint    change_delta [2];
  bit        landing [2];
  longint    landing_switch [2];
  longint    landing_delta [2];

  // Channel registers
  bit [4:0]  prn_field [NUM_CHANNELS];
  bit [31:0] carrier_seed [NUM_CHANNELS];
  bit [31:0] code_rate_seed [NUM_CHANNELS];
  bit [31:0] code_phase_seed [NUM_CHANNELS];
  bit [31:0] start_count [NUM_CHANNELS];
  bit        armed [NUM_CHANNELS];
  bit        running [NUM_CHANNELS];
  bit        stop_pending [NUM_CHANNELS];
  bit        init_pending [NUM_CHANNELS];

  bit [4:0]  prn_used [NUM_CHANNELS];
  bit [31:0] carrier_phase [NUM_CHANNELS][2];
  bit [31:0] carrier_freq [NUM_CHANNELS][2];
  bit [31:0] phase_step [NUM_CHANNELS][2];
  bit        step_missed [NUM_CHANNELS][2];
  bit [31:0] code_phase [NUM_CHANNELS];
  bit [31:0] code_rate [NUM_CHANNELS];
  bit signed [14:0] code_shift [NUM_CHANNELS];
  bit        chip_previous [NUM_CHANNELS];
  bit        chip_current [NUM_CHANNELS];
  bit        chip_next [NUM_CHANNELS];
  bit [9:0]  chip_count [NUM_CHANNELS];
  bit [15:0] epoch_count [NUM_CHANNELS];
  bit        epoch_open [NUM_CHANNELS];

  // Accumulators and dumps, index 6*path + 2*tap + (0 for I, 1 for Q), taps early, prompt, late
  bit [23:0] accumulator [NUM_CHANNELS][12];
  bit        accumulator_retime [NUM_CHANNELS];
  bit [23:0] closed_sum [NUM_CHANNELS][12];
  bit        closed_retime [NUM_CHANNELS];
  bit        closed_valid [NUM_CHANNELS];
  longint    closed_load [NUM_CHANNELS];
  bit [23:0] dump [NUM_CHANNELS][12];
  bit        dump_retime [NUM_CHANNELS];
  bit        dump_pending [NUM_CHANNELS];

  // Snapshot and status
  bit [31:0] snap_code [NUM_CHANNELS];
  bit [9:0]  snap_chip [NUM_CHANNELS];
  bit [15:0] snap_epoch [NUM_CHANNELS];
  bit [31:0] snap_carrier [NUM_CHANNELS][2];
  bit [31:0] status_prompt [NUM_CHANNELS];
  bit [31:0] status_tags [NUM_CHANNELS];
  bit [15:0] status_tag_nco [NUM_CHANNELS];
  bit [31:0] status_weights [NUM_CHANNELS];
  bit [31:0] status_phase [NUM_CHANNELS];
  bit [31:0] status_diff_freq [NUM_CHANNELS];
  bit        status_hold [NUM_CHANNELS];
  bit [15:0] update_count [NUM_CHANNELS];

  // Loop contexts
  bit [31:0] ctx_carrier_freq [NUM_CHANNELS];
  bit [31:0] ctx_phase [NUM_CHANNELS];
  bit [31:0] ctx_diff_freq [NUM_CHANNELS];
  bit [31:0] ctx_phasor [NUM_CHANNELS];
  bit [31:0] ctx_code_rate [NUM_CHANNELS];
  bit [31:0] ctx_signal [NUM_CHANNELS][2];
  bit [31:0] ctx_noise [NUM_CHANNELS][2];
  bit [31:0] ctx_weights [NUM_CHANNELS];
  bit        hold [NUM_CHANNELS];

  // Update in flight
  bit        slot_update;
  int        slot_channel;
  longint    slot_begin;
  bit [31:0] next_freq [2];
  bit [31:0] next_code_rate;
  bit [31:0] next_prompt;
  bit [31:0] next_tags;
  bit [31:0] next_weights_used;
  bit [31:0] next_phase;
  bit [31:0] next_diff_freq;
  bit        next_hold;

  // Measurement writer and banks
  bit        writer_busy;
  int        writer_epoch;
  int        writer_bank;
  longint    record_slot [NUM_CHANNELS];
  longint    last_record_slot;
  bit        snapshot_due;
  longint    snapshot_cycle;
  int        accepted_epochs;
  int        completed_epochs;
  bit [1:0]  bank_state [2];
  longint    release_cycle [2];
  int        release_requests [2];
  int        release_served [2];
  bit [31:0] epoch_words [EPOCH_SLOTS * RECORD_WORDS];
  int        epoch_bank_of [EPOCH_SLOTS];

  // Register writes from the bench
  bit [11:0] write_addr [16];
  bit [31:0] write_data [16];
  bit [3:0]  write_head;
  bit [3:0]  write_tail;

  // Arithmetic helpers
  function automatic longint sat18(input longint value);
    if (value > 131071)  return 131071;
    if (value < -131072) return -131072;
    return value;
  endfunction

  function automatic bit [31:0] loop_term(input longint error, input bit [4:0] shift);
    logic signed [55:0] wide;
    if (shift == 5'd31) return 32'd0;
    wide = 56'(error);
    wide = wide <<< 16;
    wide = wide >>> shift;
    return wide[31:0];
  endfunction

  // Normalized DLL discriminator: the early-minus-late dot product with the
  // prompt scaled by the reciprocal of the prompt power's mantissa, shifted by
  // its exponent and limited to -2^15 to 2^15
  function automatic longint code_error(input longint i_c [3], input longint q_c [3]);
    longint power, mantissa, reciprocal, error;
    int exponent;
    power = i_c[1] * i_c[1] + q_c[1] * q_c[1];
    exponent = 0;
    for (int k = 1; k < 36; k++) if (power[k]) exponent = k;
    mantissa = (exponent >= 15) ? (power >> (exponent - 15)) : (power << (15 - exponent));
    reciprocal = (mantissa == 0) ? 65535 : (longint'(1) << 30) / mantissa;
    error = ((i_c[0] - i_c[2]) >>> 1) * ((i_c[1] * reciprocal) >>> 15)
          + ((q_c[0] - q_c[2]) >>> 1) * ((q_c[1] * reciprocal) >>> 15);
    error = (error <<< 15) >>> exponent;
    if (error > 32768) error = 32768;
    if (error < -32768) error = -32768;
    return error;
  endfunction

  function automatic longint dump_value(input bit [23:0] raw);
    longint value;
    value = longint'($signed(raw));
    return sat18(value >>> dump_shift);
  endfunction

  function automatic bit [31:0] power_of(input longint i_value, input longint q_value);
    longint power;
    power = (i_value * i_value + q_value * q_value) >> 16;
    return 32'(power);
  endfunction

  function automatic bit [15:0] weight_of(input bit [31:0] signal, input bit [31:0] noise);
    longint numerator, denominator, quotient;
    numerator   = longint'(signal) * 256;
    denominator = (noise == 0) ? 1 : longint'(noise);
    quotient    = numerator / denominator;
    return (quotient > 65535) ? 16'hffff : quotient[15:0];
  endfunction

  // Reset of the whole core
  task automatic reset_core();
    cycle = 0;
    dump_shift = '0;
    loop_gain = '0;
    strobes_ignored = '0;
    epochs_dropped = '0;
    strobe_delay = '{0, 0};
    for (int path = 0; path < 2; path++) begin
      deskew_reg[path] = '0;
      broadcast[path] = '0;
      broadcast_retime[path] = 0;
      channel_input[path] = '0;
      input_retime[path] = 0;
      deskew_used[path] = '0;
      deskew_new[path] = '0;
      change_pending[path] = 0;
      change_switch[path] = 0;
      change_capture[path] = 0;
      change_delta[path] = 0;
      landing[path] = 0;
      landing_switch[path] = 0;
      landing_delta[path] = 0;
    end

    for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
      prn_field[ch] = '0;
      carrier_seed[ch] = '0;
      code_rate_seed[ch] = '0;
      code_phase_seed[ch] = '0;
      start_count[ch] = '0;
      armed[ch] = 0;
      running[ch] = 0;
      stop_pending[ch] = 0;
      init_pending[ch] = 0;
      prn_used[ch] = '0;
      code_phase[ch] = '0;
      code_rate[ch] = '0;
      code_shift[ch] = '0;
      chip_previous[ch] = 0;
      chip_current[ch] = 0;
      chip_next[ch] = 0;
      chip_count[ch] = '0;
      epoch_count[ch] = '0;
      epoch_open[ch] = 0;
      accumulator_retime[ch] = 0;
      closed_retime[ch] = 0;
      closed_valid[ch] = 0;
      closed_load[ch] = 0;
      dump_retime[ch] = 0;
      dump_pending[ch] = 0;
      snap_code[ch] = '0;
      snap_chip[ch] = '0;
      snap_epoch[ch] = '0;
      status_prompt[ch] = '0;
      status_tags[ch] = '0;
      status_tag_nco[ch] = '0;
      status_weights[ch] = '0;
      status_phase[ch] = '0;
      status_diff_freq[ch] = '0;
      status_hold[ch] = 0;
      update_count[ch] = '0;
      ctx_carrier_freq[ch] = '0;
      ctx_phase[ch] = '0;
      ctx_diff_freq[ch] = '0;
      ctx_phasor[ch] = '0;
      ctx_code_rate[ch] = '0;
      ctx_weights[ch] = '0;
      hold[ch] = 1;
      for (int path = 0; path < 2; path++) begin
        carrier_phase[ch][path] = '0;
        carrier_freq[ch][path] = '0;
        phase_step[ch][path] = '0;
        step_missed[ch][path] = 0;
        snap_carrier[ch][path] = '0;
        ctx_signal[ch][path] = '0;
        ctx_noise[ch][path] = '0;
      end
      for (int k = 0; k < 12; k++) begin
        accumulator[ch][k] = '0;
        closed_sum[ch][k] = '0;
        dump[ch][k] = '0;
      end
      record_slot[ch] = -1;
    end

    slot_update = 0;
    slot_channel = 0;
    slot_begin = 0;
    writer_busy = 0;
    writer_epoch = 0;
    writer_bank = 0;
    last_record_slot = -1;
    snapshot_due = 0;
    snapshot_cycle = 0;
    accepted_epochs = 0;
    completed_epochs = 0;
    for (int bank = 0; bank < 2; bank++) begin
      bank_state[bank] = BANK_CORE;
      release_cycle[bank] = 0;
      release_served[bank] = release_requests[bank];
    end
    write_tail = write_head;
  endtask

  // Record words as seen in the current cycle
  function automatic bit [31:0] record_word(input int ch, input int word);
    case (word)
      0:  return {running[ch], dump_retime[ch], status_hold[ch], 8'd0, prn_used[ch], update_count[ch]};
      1:  return snap_code[ch];
      2:  return {snap_epoch[ch], 6'd0, snap_chip[ch]};
      3:  return snap_carrier[ch][0];
      4:  return snap_carrier[ch][1];
      5:  return carrier_freq[ch][0];
      6:  return carrier_freq[ch][1];
      7:  return code_rate[ch];
      8:  return status_prompt[ch];
      9:  return status_tags[ch];
      10: return {update_count[ch], status_tag_nco[ch]};
      11: return status_weights[ch];
      12: return {dump[ch][2][23:8], dump[ch][3][23:8]};
      13: return {dump[ch][8][23:8], dump[ch][9][23:8]};
      14: return status_phase[ch];
      default: return status_diff_freq[ch];
    endcase
  endfunction

  // Strobe at the measurement writer and the deskew, cycle s + 2
  task automatic take_strobe(input longint now);
    longint first_slot, channels;
    int base;
    bit [8:0] running_mask;

    // A value that a pending switch already goes to changes nothing, another one cancels the
    // switch and is measured from the D in use.
    for (int path = 0; path < 2; path++)
      if (deskew_reg[path] != (change_pending[path] ? deskew_new[path] : deskew_used[path])) begin
        change_pending[path] = 0;
        if (deskew_reg[path] == deskew_used[path]) continue;
        change_pending[path] = 1;
        deskew_new[path]     = deskew_reg[path];
        change_delta[path]   = longint'(deskew_reg[path]) - longint'(deskew_used[path]);
        change_capture[path] = now + 6;
        change_switch[path]  = now + 38;
        while (((change_switch[path] - 15 - longint'(deskew_reg[path])) & 7) != 0)
          change_switch[path]++;
      end

    if (writer_busy) begin
      if (strobes_ignored != 16'hffff) strobes_ignored++;
      return;
    end
    if (bank_state[0] != BANK_CORE && bank_state[1] != BANK_CORE) begin
      if (epochs_dropped != 16'hffff) epochs_dropped++;
      return;
    end

    writer_bank  = (bank_state[0] == BANK_CORE) ? 0 : 1;
    bank_state[writer_bank] = BANK_FILLING;
    writer_epoch = accepted_epochs;
    accepted_epochs++;
    writer_busy  = 1;
    snapshot_due = 1;
    snapshot_cycle = now + 1;

    running_mask = '0;
    for (int ch = 0; ch < NUM_CHANNELS; ch++) running_mask[ch] = running[ch];

    base = (writer_epoch % EPOCH_SLOTS) * RECORD_WORDS;
    epoch_bank_of[writer_epoch % EPOCH_SLOTS] = writer_bank;
    for (int word = 0; word < RECORD_WORDS; word++) epoch_words[base + word] = '0;
    epoch_words[base + 0] = 32'(writer_epoch);
    epoch_words[base + 1] = 32'(now - 2);
    epoch_words[base + 2] = {epochs_dropped, strobes_ignored};
    epoch_words[base + 3] = {3'd0, deskew_reg[1], 3'd0, deskew_reg[0]};
    epoch_words[base + 4] = {7'd0, running_mask, 12'd0, 4'(NUM_CHANNELS)};

    // Each channel's first slot starting in cycle s + 4 or later
    channels = longint'(NUM_CHANNELS);
    first_slot = (now + 2 <= 256) ? 0 : (now + 2 - 256 + 31) / 32;
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      record_slot[ch] = first_slot + (longint'(ch) - first_slot % channels + channels) % channels;
    last_record_slot = first_slot + channels - 1;
  endtask

  // Record word w is on the bus in slot cycle 8 + w with its value of cycle 7 + w
  task automatic read_records(input longint now);
    longint slot;
    int position, ch, base;
    if (!writer_busy || now < 256) return;
    slot = (now - 256) / 32;
    position = int'((now - 256) % 32);
    ch = int'(slot % longint'(NUM_CHANNELS));
    if (record_slot[ch] != slot || position < 7 || position > 23) return;

    base = (writer_epoch % EPOCH_SLOTS) * RECORD_WORDS;
    if (position < 23)
      epoch_words[base + 16 * (ch + 1) + position - 7] = record_word(ch, position - 7);

    if (position == 23 && slot == last_record_slot) begin
      writer_busy = 0;
      bank_state[writer_bank] = BANK_SOFTWARE;
      completed_epochs = writer_epoch + 1;
    end
  endtask

  // Update arithmetic of one slot
  task automatic compute_update(input int ch, input longint begin_cycle);
    longint value [12];
    longint i_a [3], q_a [3], i_b [3], q_b [3], i_c [3], q_c [3];
    longint cosine, sine, weight_a, weight_b, weight_min;
    longint error_phase, error_carrier, error_code;
    longint diff_i, diff_q;
    bit [31:0] carrier, phase, diff_freq, code_integral, signal [2], noise [2];
    bit [7:0] index;
    bit [15:0] weight_next [2];

    for (int k = 0; k < 12; k++) value[k] = dump_value(dump[ch][k]);

    cosine   = longint'($signed(ctx_phasor[ch][31:16]));
    sine     = longint'($signed(ctx_phasor[ch][15:0]));
    weight_a = longint'(ctx_weights[ch][31:16]);
    weight_b = longint'(ctx_weights[ch][15:0]);

    // Rotate path B, weight and sum
    for (int tap = 0; tap < 3; tap++) begin
      i_a[tap] = value[2 * tap];
      q_a[tap] = value[2 * tap + 1];
      i_b[tap] = sat18((value[6 + 2 * tap] * cosine + value[7 + 2 * tap] * sine) >>> 15);
      q_b[tap] = sat18((value[7 + 2 * tap] * cosine - value[6 + 2 * tap] * sine) >>> 15);
      i_c[tap] = sat18((weight_a * i_a[tap] + weight_b * i_b[tap]) >>> 16);
      q_c[tap] = sat18((weight_a * q_a[tap] + weight_b * q_b[tap]) >>> 16);
    end

    // Discriminators
    error_phase   = i_a[1] * q_b[1] - q_a[1] * i_b[1];
    error_carrier = (i_c[1] >= 0) ? q_c[1] : -q_c[1];
    error_code    = code_error(i_c, q_c);

    // Loop filters
    carrier   = ctx_carrier_freq[ch] + loop_term(error_carrier, loop_gain[9:5]);
    phase     = ctx_phase[ch] + loop_term(error_phase, loop_gain[14:10]);
    diff_freq = ctx_diff_freq[ch] + loop_term(error_phase, loop_gain[19:15]);
    next_freq[0]   = carrier + loop_term(error_carrier, loop_gain[4:0]);
    code_integral  = ctx_code_rate[ch] + loop_term(error_code, loop_gain[24:20]);
    next_code_rate = code_integral + loop_term(error_code, loop_gain[29:25]);

    // Differential loop hold, hysteresis on the weaker path
    weight_min = (weight_a < weight_b) ? weight_a : weight_b;
    next_hold  = hold[ch] ? (weight_min < 1536) : (weight_min < 1024);
    hold[ch]   = next_hold;
    if (next_hold) begin
      phase     = ctx_phase[ch];
      diff_freq = ctx_diff_freq[ch];
    end
    next_freq[1] = next_freq[0] + diff_freq;
    index = phase[31:24];

    // Powers and weights of both paths, unrotated
    for (int path = 0; path < 2; path++) begin
      diff_i = (value[6 * path] - value[6 * path + 4]) >>> 1;
      diff_q = (value[6 * path + 1] - value[6 * path + 5]) >>> 1;
      signal[path] = ctx_signal[ch][path] - (ctx_signal[ch][path] >> 4)
                     + power_of(value[6 * path + 2], value[6 * path + 3]);
      noise[path]  = ctx_noise[ch][path] - (ctx_noise[ch][path] >> 4) + power_of(diff_i, diff_q);
      weight_next[path] = weight_of(signal[path], noise[path]);
    end

    // Status words for the NCO bus
    next_prompt       = {i_c[1][17:2], q_c[1][17:2]};
    next_tags         = {16'(begin_cycle + 7), 16'(begin_cycle + 1)};
    next_weights_used = ctx_weights[ch];
    next_phase        = phase;
    next_diff_freq    = diff_freq;

    // Contexts
    ctx_carrier_freq[ch] = carrier;
    ctx_phase[ch]        = phase;
    ctx_diff_freq[ch]    = diff_freq;
    ctx_phasor[ch]       = {phasor_cos[index], phasor_sin[index]};
    ctx_code_rate[ch]    = code_integral;
    ctx_signal[ch][0]    = signal[0];
    ctx_noise[ch][0]     = noise[0];
    ctx_signal[ch][1]    = signal[1];
    ctx_noise[ch][1]     = noise[1];
    ctx_weights[ch]      = {weight_next[0], weight_next[1]};
  endtask

  // Slot decisions in slot cycles 0 and 1
  task automatic slot_reads(input longint now);
    longint slot;
    int position, ch;
    if (now < 256) return;
    slot = (now - 256) / 32;
    position = int'((now - 256) % 32);
    ch = int'(slot % longint'(NUM_CHANNELS));

    if (position == 0) begin
      slot_update = 0;
      if (init_pending[ch]) begin
        init_pending[ch]     = 0;
        ctx_carrier_freq[ch] = carrier_seed[ch];
        ctx_phase[ch]        = '0;
        ctx_diff_freq[ch]    = '0;
        ctx_phasor[ch]       = {phasor_cos[0], phasor_sin[0]};
        ctx_code_rate[ch]    = code_rate_seed[ch];
        ctx_signal[ch][0]    = '0;
        ctx_noise[ch][0]     = '0;
        ctx_signal[ch][1]    = '0;
        ctx_noise[ch][1]     = '0;
        ctx_weights[ch]      = {16'd256, 16'd256};
        hold[ch]             = 1;
      end else if (running[ch] && dump_pending[ch]) begin
        slot_update  = 1;
        slot_channel = ch;
        slot_begin   = now;
      end
    end else if (position == 1 && slot_update) begin
      compute_update(slot_channel, slot_begin);
    end
  endtask

  // Slot loads: dump acknowledge in cycle 1, NCO and status words in use from cycle 29
  task automatic slot_loads(input longint now);
    int ch;
    if (!slot_update) return;
    ch = slot_channel;
    if (now == slot_begin + 1) dump_pending[ch] = 0;
    if (now == slot_begin + 28) begin
      slot_update = 0;
      if (armed[ch] || running[ch]) begin
        carrier_freq[ch][0]  = next_freq[0];
        carrier_freq[ch][1]  = next_freq[1];
        code_rate[ch]        = next_code_rate;
        status_prompt[ch]    = next_prompt;
        status_tags[ch]      = next_tags;
        status_weights[ch]   = next_weights_used;
        status_phase[ch]     = next_phase;
        status_diff_freq[ch] = next_diff_freq;
        status_hold[ch]      = next_hold;
        update_count[ch]     = update_count[ch] + 16'd1;
        status_tag_nco[ch]   = 16'(now + 1);
      end
    end
  endtask

  // One channel for one cycle
  task automatic channel_step(input int ch, input longint now);
    bit [2:0] index;
    bit [32:0] code_step;
    bit [33:0] code_sum;
    bit tap [3];
    int sample, in_phase, quadrature, product;

    // Phase step operand, F of cycle s + 8
    for (int path = 0; path < 2; path++)
      if (change_pending[path] && now == change_capture[path]) begin
        phase_step[ch][path]  = 32'(-(change_delta[path] * longint'(carrier_freq[ch][path])));
        step_missed[ch][path] = 0;
      end

    // Snapshot in cycle s + 3
    if (snapshot_due && now == snapshot_cycle && running[ch]) begin
      snap_code[ch]       = code_phase[ch];
      snap_chip[ch]       = chip_count[ch];
      snap_epoch[ch]      = epoch_count[ch];
      snap_carrier[ch][0] = carrier_phase[ch][0];
      snap_carrier[ch][1] = carrier_phase[ch][1];
    end

    if (running[ch]) begin
      // Epoch close, the accumulators restart with the sample of u0
      if (epoch_open[ch]) begin
        for (int k = 0; k < 12; k++) begin
          closed_sum[ch][k]  = accumulator[ch][k];
          accumulator[ch][k] = '0;
        end
        closed_retime[ch]      = accumulator_retime[ch];
        accumulator_retime[ch] = 0;
        closed_valid[ch]       = 1;
        closed_load[ch]        = now + 2;
        epoch_open[ch]         = 0;
      end

      // Mix and accumulate
      tap[0] = code_phase[ch][31] ? chip_next[ch] : chip_current[ch];
      tap[1] = chip_current[ch];
      tap[2] = code_phase[ch][31] ? chip_current[ch] : chip_previous[ch];
      for (int path = 0; path < 2; path++) begin
        sample     = int'($signed(channel_input[path]));
        index      = carrier_phase[ch][path][31:29];
        in_phase   = sample * mix_cos[index];
        quadrature = -sample * mix_sin[index];
        for (int t = 0; t < 3; t++) begin
          product = tap[t] ? -in_phase : in_phase;
          accumulator[ch][6 * path + 2 * t] = accumulator[ch][6 * path + 2 * t] + 24'(product);
          product = tap[t] ? -quadrature : quadrature;
          accumulator[ch][6 * path + 2 * t + 1] = accumulator[ch][6 * path + 2 * t + 1] + 24'(product);
        end
        if (input_retime[path]) accumulator_retime[ch] = 1;
      end

      // Every sample taken while the replica moves flags its dump
      if (code_shift[ch] != 0) accumulator_retime[ch] = 1;

      // Carrier NCOs, the deskew step lands in the retimed sample's phase
      for (int path = 0; path < 2; path++) begin
        carrier_phase[ch][path] = carrier_phase[ch][path] + carrier_freq[ch][path];
        if (landing[path] && now == landing_switch[path] + 1 && !step_missed[ch][path])
          carrier_phase[ch][path] = carrier_phase[ch][path] + phase_step[ch][path];
      end

      // Code NCO and generator, standing still while K > 0 and doubled while K < 0
      if (code_shift[ch] > 0) begin
        code_step      = '0;
        code_shift[ch] = code_shift[ch] - 15'sd1;
      end else if (code_shift[ch] < 0) begin
        code_step      = {code_rate[ch], 1'b0};
        code_shift[ch] = code_shift[ch] + 15'sd1;
      end else begin
        code_step      = {1'b0, code_rate[ch]};
      end
      code_sum = {2'b0, code_phase[ch]} + {1'b0, code_step};
      code_phase[ch] = code_sum[31:0];

      // A doubled step with G of 2**31 or more can cross two chip boundaries, and the generator takes one
      if (code_sum[33:32] != 2'b00) begin
        chip_previous[ch] = chip_current[ch];
        chip_current[ch]  = chip_next[ch];
        if (chip_count[ch] == 10'd1022) begin
          chip_count[ch]  = '0;
          epoch_count[ch] = epoch_count[ch] + 16'd1;
          epoch_open[ch]  = 1;
        end else begin
          chip_count[ch] = chip_count[ch] + 10'd1;
        end
        chip_next[ch] = ca_code[prn_used[ch]][(int'(chip_count[ch]) + 1) % 1023];
      end

      // Dump in cycle u0 + 2, a pending stop closes the clock gate after it
      if (closed_valid[ch] && now == closed_load[ch]) begin
        for (int k = 0; k < 12; k++) dump[ch][k] = closed_sum[ch][k];
        dump_retime[ch]  = closed_retime[ch];
        dump_pending[ch] = 1;
        closed_valid[ch] = 0;
        if (stop_pending[ch]) begin
          running[ch]      = 0;
          stop_pending[ch] = 0;
        end
      end

      // Path A's new D reaches K of every channel still running in cycle c + 2, one starting then keeps K = 0
      if (running[ch] && landing[0] && now == landing_switch[0] + 1)
        code_shift[ch] = code_shift[ch] + 15'(landing_delta[0]);
    end else if (armed[ch] && 32'(now + 1) == start_count[ch] + 32'd17) begin
      // Start, the state below is that of cycle START_COUNT + 17
      armed[ch]               = 0;
      running[ch]             = 1;
      prn_used[ch]            = prn_field[ch];
      // a channel that starts after cycle s + 8 takes no carrier step
      for (int path = 0; path < 2; path++)
        if ((change_pending[path] && now >= change_capture[path]) || landing[path]) step_missed[ch][path] = 1;
      carrier_phase[ch][0]    = '0;
      carrier_phase[ch][1]    = '0;
      carrier_freq[ch][0]     = carrier_seed[ch];
      carrier_freq[ch][1]     = carrier_seed[ch];
      code_phase[ch]          = code_phase_seed[ch];
      code_rate[ch]           = code_rate_seed[ch];
      code_shift[ch]          = '0;
      chip_previous[ch]       = 0;
      chip_current[ch]        = ca_code[prn_field[ch]][0];
      chip_next[ch]           = ca_code[prn_field[ch]][1];
      chip_count[ch]          = '0;
      epoch_count[ch]         = '0;
      epoch_open[ch]          = 0;
      accumulator_retime[ch]  = 0;
      closed_valid[ch]        = 0;
      for (int k = 0; k < 12; k++) accumulator[ch][k] = '0;
    end
  endtask

  // Unpacker, broadcast and channel input registers, and the switch to a new D
  task automatic deskew_step(input longint now);
    longint sample_index;
    for (int path = 0; path < 2; path++) begin
      channel_input[path] = broadcast[path];
      input_retime[path]  = broadcast_retime[path];
      sample_index = now - 15 - longint'(deskew_used[path]);
      broadcast[path] = (sample_index < 0) ? 4'd0 : pin_history[path][sample_index[HISTORY_BITS-1:0]];
      broadcast_retime[path] = landing[path] && now == landing_switch[path];
      if (landing[path] && now == landing_switch[path] + 1) landing[path] = 0;
      if (change_pending[path] && now + 1 == change_switch[path]) begin
        deskew_used[path]    = deskew_new[path];
        change_pending[path] = 0;
        landing[path]        = 1;
        landing_switch[path] = change_switch[path];
        landing_delta[path]  = change_delta[path];
      end
    end
  endtask

  // Core register writes
  task automatic apply_write(input bit [11:0] addr, input bit [31:0] data);
    int ch, offset;
    bit [12:0] deskew_a, deskew_b;
    case ({addr[11:2], 2'b00})
      12'h040: begin
        deskew_a = (data[12:0] > 13'(MAX_DESKEW)) ? 13'(MAX_DESKEW) : data[12:0];
        deskew_b = (data[28:16] > 13'(MAX_DESKEW)) ? 13'(MAX_DESKEW) : data[28:16];
        deskew_reg[0] = deskew_a;
        deskew_reg[1] = deskew_b;
      end
      12'h044: dump_shift = data[2:0];
      12'h048: loop_gain = data[29:0];
      default: begin
        if (addr >= 12'h100 && addr < 12'h100 + 12'(32 * NUM_CHANNELS)) begin
          ch = (int'(addr) - 'h100) / 32;
          offset = (int'(addr) - 'h100) % 32 & ~3;
          case (offset)
            'h00: begin
              // A start also drops a dump left by an earlier run, so that no update uses it
              if (data[0]) begin
                armed[ch]            = 1;
                running[ch]          = 0;
                stop_pending[ch]     = 0;
                init_pending[ch]     = 1;
                dump_pending[ch]     = 0;
                closed_valid[ch]     = 0;
                status_prompt[ch]    = '0;
                status_tags[ch]      = '0;
                status_tag_nco[ch]   = '0;
                status_weights[ch]   = '0;
                status_phase[ch]     = '0;
                status_diff_freq[ch] = '0;
                status_hold[ch]      = 0;
                update_count[ch]     = '0;
              end else if (data[1]) begin
                // A stop before the start count disarms the channel at once
                if (running[ch]) stop_pending[ch] = 1;
                else armed[ch] = 0;
              end
            end
            'h04: prn_field[ch] = data[4:0];
            'h08: carrier_seed[ch] = data;
            'h0c: code_rate_seed[ch] = data;
            'h10: code_phase_seed[ch] = data;
            'h14: start_count[ch] = data;
            default: ;
          endcase
        end
      end
    endcase
  endtask

  // One core cycle, every read of cycle values ahead of the loads
  task automatic core_cycle();
    longint now;
    now = cycle;

    pin_history[0][now[HISTORY_BITS-1:0]] = smp_a;
    pin_history[1][now[HISTORY_BITS-1:0]] = smp_b;

    if (strobe_delay[1]) take_strobe(now);
    read_records(now);
    slot_reads(now);
    for (int ch = 0; ch < NUM_CHANNELS; ch++) channel_step(ch, now);
    if (snapshot_due && now == snapshot_cycle) snapshot_due = 0;
    deskew_step(now);
    slot_loads(now);

    while (write_tail != write_head) begin
      apply_write(write_addr[write_tail], write_data[write_tail]);
      write_tail++;
    end

    for (int bank = 0; bank < 2; bank++)
      if (release_served[bank] != release_requests[bank] && now + 1 >= release_cycle[bank]) begin
        release_served[bank] = release_requests[bank];
        if (bank_state[bank] == BANK_SOFTWARE) bank_state[bank] = BANK_CORE;
      end

    strobe_delay[1] = strobe_delay[0];
    strobe_delay[0] = (epoch_strobe === 1'b1);
    cycle = now + 1;
  endtask

  always @(posedge core_clk or negedge reset_n)
    if (!reset_n) reset_core();
    else          core_cycle();

  // Bench interface
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    write_addr[write_head] = addr;
    write_data[write_head] = data;
    write_head++;
  endtask

  task automatic release_bank(input int bank);
    if (bank < 0 || bank > 1 || bank_state[bank] != BANK_SOFTWARE) return;
    release_cycle[bank] = cycle + 8;
    release_requests[bank]++;
  endtask

  task automatic core_reset_seen();
  endtask

  function automatic int epochs_done();
    return completed_epochs;
  endfunction

  function automatic int epoch_bank(input int epoch);
    if (epoch < 0 || epoch >= accepted_epochs || epoch < accepted_epochs - EPOCH_SLOTS) return -1;
    return epoch_bank_of[epoch % EPOCH_SLOTS];
  endfunction

  function automatic logic [31:0] expected_word(input int epoch, input int word);
    if (epoch_bank(epoch) < 0 || word < 0 || word >= RECORD_WORDS) return 'x;
    return epoch_words[(epoch % EPOCH_SLOTS) * RECORD_WORDS + word];
  endfunction

  function automatic logic [31:0] strobe_count();
    return {epochs_dropped, strobes_ignored};
  endfunction

  function automatic logic [31:0] sample_count();
    return cycle[31:0];
  endfunction

  function automatic int slot_start(input int n);
    return 256 + 32 * n;
  endfunction

endmodule
