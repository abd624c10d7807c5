// Bank reads, record comparison with the model and the latency figures

localparam int MAX_RECORD_WORDS = 16 * (MAX_CHANNELS + 1);

bit     auto_service = 1'b1;
bit     trace_records = 1'b0;
bit     hold_banks = 1'b0;
bit     poll_gstatus = 1'b0;
bit     sw_owned [2];
bit     bank_checked [2];
int     next_epoch = 0;
int     epochs_checked = 0;
int     total_epochs_checked = 0;
longint last_poll = 0;

// last record of every channel, for dump prediction and latency
bit          record_seen   [MAX_CHANNELS];
longint      record_strobe [MAX_CHANNELS];
logic [31:0] record_word   [MAX_CHANNELS][16];
logic [31:0] header_word   [16];

// channels whose code NCO follows a satellite exactly (code loop open)
bit     aligned [MAX_CHANNELS];
longint aligned_start [MAX_CHANNELS];
int     aligned_satellite [MAX_CHANNELS];
longint aligned_epoch_base [MAX_CHANNELS];

// figures
int     update_interval_min = 1 << 30;
int     update_interval_max = -1;
int     update_interval_count = 0;
int     combine_latency_min = 1 << 30;
int     combine_latency_max = -1;
int     combine_latency_count = 0;
int     sample_latency_min [2] = '{1 << 30, 1 << 30};
int     sample_latency_max [2] = '{-1, -1};
int     sample_latency_count [2] = '{0, 0};
int     prompt_magnitude_last [MAX_CHANNELS];

// a diagnostic run may turn the comparison off, to see which check of the bench catches a fault
bit     compare_model = 1'b1;

// steps of path A's D for the code lock and retime checks: the cycle in which the retimed sample
// is in the channel input register (c + 2), and the step
bit     lock_check = 1'b0;
real    lock_tolerance = 0.25;
real    lock_error_max = 0.0;
int     lock_deskew_first = 0;
longint shift_cycle [$];
int     shift_step [$];
int     lock_count [MAX_CHANNELS][4];
int     retime_count [MAX_CHANNELS][4];
int     window_count [MAX_CHANNELS][4];

// header D expected at one strobe
longint deskew_check_strobe = -1;
int     deskew_check_value [2];
bit     deskew_check_seen = 1'b0;

// channels whose record must show the PRN latched at their start
bit     prn_watch [MAX_CHANNELS];
int     prn_started [MAX_CHANNELS];
int     prn_magnitude_min [MAX_CHANNELS];
int     prn_records [MAX_CHANNELS];

// code loop pull-in: channel, update count and code error of every snapshot. They are kept in
// flat lists, because a queue inside an array kept only its last entry under Verilator 5.046.
bit     track_check = 1'b0;
int     track_channel [$];
int     track_updates [$];
real    track_error [$];

// differential loop hold, from consecutive records of each channel
bit     fade_check = 1'b0;
int     carrier_tolerance = 0;
int     carrier_error_max = 0;
bit     fade_seen [MAX_CHANNELS];
bit     fade_hold [MAX_CHANNELS];
logic [31:0] fade_phase [MAX_CHANNELS];
logic [31:0] fade_frequency [MAX_CHANNELS];
int     constant_records [MAX_CHANNELS];
bit     hold_wanted = 1'b0;
bit     hold_reached [MAX_CHANNELS];

task automatic check_fade(int channel, logic [31:0] word [16]);
  int error;

  if (word[10][31:16] == 16'h0)
    return;
  if (word[0][29] && fade_seen[channel] && fade_hold[channel]) begin
    if (word[14] !== fade_phase[channel] || word[15] !== fade_frequency[channel])
      bench_fail($sformatf("channel %0d differential loop moves while held: phase 0x%08h to 0x%08h, f_d %0d to %0d",
                           channel, fade_phase[channel], word[14], int'(signed'(fade_frequency[channel])),
                           int'(signed'(word[15]))));
    constant_records[channel]++;
  end
  if (word[0][29] == hold_wanted)
    hold_reached[channel] = 1'b1;
  fade_seen[channel] = 1'b1;
  fade_hold[channel] = word[0][29];
  fade_phase[channel] = word[14];
  fade_frequency[channel] = word[15];

  error = int'(signed'(word[6] - sat_carrier[aligned_satellite[channel]][1]));
  if (error < 0)
    error = -error;
  if (error > carrier_error_max)
    carrier_error_max = error;
  if (trace_records)
    $display("fade: channel %0d hold %0d weights %0d %0d F_B error %0.1f Hz phase 0x%08h frequency %0d",
             channel, word[0][29], word[11][31:16], word[11][15:0], real'(error) * SAMPLE_RATE_HZ / 4294967296.0,
             word[14], int'(signed'(word[15])));
  if (carrier_tolerance > 0 && error > carrier_tolerance)
    bench_fail($sformatf("channel %0d F_B 0x%08h is %0.1f Hz from path B's carrier 0x%08h", channel, word[6],
                         real'(error) * SAMPLE_RATE_HZ / 4294967296.0,
                         sat_carrier[aligned_satellite[channel]][1]));
endtask

function automatic void forget_records();
  for (int c = 0; c < MAX_CHANNELS; c++) begin
    record_seen[c] = 1'b0;
    aligned[c] = 1'b0;
    prn_watch[c] = 1'b0;
    prompt_magnitude_last[c] = 0;
  end
endfunction

function automatic int signed_16(logic [15:0] value);
  return int'(signed'(value));
endfunction

// code state of the snapshot against the generator, for path p
task automatic measure_sample_latency(int channel, logic [31:0] word [16], int path);
  longint strobe;
  longint deskew;
  longint chips;
  longint full;
  longint numerator;
  longint k;
  longint tick_of_sample;
  longint pin_sample;
  int     latency;
  int     i;

  i = aligned_satellite[channel];
  strobe = longint'(header_word[1]);
  deskew = path ? longint'(header_word[3][28:16]) : longint'(header_word[3][12:0]);
  chips = (aligned_epoch_base[channel] + longint'(word[2][31:16])) * 1023 + longint'(word[2][9:0]);
  full = chips * TWO_32 + longint'(word[1]);
  numerator = full - sat_code_phase[i];
  if (numerator % sat_code_rate[i] != 0) begin
    bench_fail($sformatf("channel %0d snapshot C=0x%08h chip %0d epoch %0d matches no generator sample",
                         channel, word[1], word[2][9:0], word[2][31:16]));
    return;
  end
  k = numerator / sat_code_rate[i];
  tick_of_sample = sat_start[i] + k + path_delay[path];
  pin_sample = tick_of_sample - tick_zero;
  latency = int'(strobe + 6 - pin_sample - deskew);
  if (latency < sample_latency_min[path])
    sample_latency_min[path] = latency;
  if (latency > sample_latency_max[path])
    sample_latency_max[path] = latency;
  sample_latency_count[path]++;
  if (latency != 20)
    bench_fail($sformatf("sample latency %0d on path %s of channel %0d, specified 20",
                         latency, path ? "B" : "A", channel));
endtask

function automatic int deskew_a_at(longint u);
  int deskew;

  deskew = lock_deskew_first;
  foreach (shift_cycle[e])
    if (u >= shift_cycle[e])
      deskew = deskew + shift_step[e];
  return deskew;
endfunction

// D that the replica follows in cycle u: it stands still (or runs at twice its rate) for |step|
// cycles from the shift cycle on, one sample of D a cycle
function automatic int replica_deskew_at(longint u);
  longint deskew;
  longint length;

  deskew = lock_deskew_first;
  foreach (shift_cycle[e]) begin
    length = shift_step[e] < 0 ? -shift_step[e] : shift_step[e];
    if (u > shift_cycle[e])
      length = u - shift_cycle[e] < length ? u - shift_cycle[e] : length;
    else
      length = 0;
    deskew = deskew + (shift_step[e] < 0 ? -length : length);
  end
  return int'(deskew);
endfunction

// generator code state (chips * 2^32 + phase) of path A's pin sample of satellite i
function automatic longint path_a_code(int i, longint pin_sample);
  return code_state(i, tick_zero + pin_sample - path_delay[0] - sat_start[i]);
endfunction

function automatic longint code_epoch(longint state);
  return floor_div(state, 1023 * TWO_32);
endfunction

// Snapshot against the generator's path A stream, and the retime flag of the dump in the record.
// The dump current at the record read closes the epoch before the snapshot's, unless the channel
// is near an epoch end or its replica moves before the read; those records are not judged.
task automatic check_code_lock(int channel, logic [31:0] word [16], longint strobe);
  longint u;
  longint snapshot_state;
  longint expected;
  longint dump_epoch;
  longint cycles_left;
  real    error;
  int     i;
  bit     certain;
  bit     possible;

  i = aligned_satellite[channel];
  u = strobe + 3;
  snapshot_state = ((aligned_epoch_base[channel] + longint'(word[2][31:16])) * 1023 + longint'(word[2][9:0])) *
                   TWO_32 + longint'(word[1]);
  expected = path_a_code(i, u - 17 - replica_deskew_at(u));
  error = real'(snapshot_state - expected) / real'(TWO_32);
  if (error < 0.0)
    error = -error;
  if (error > lock_error_max)
    lock_error_max = error;
  if (error > lock_tolerance) begin
    bench_fail($sformatf("channel %0d replica %0.2f chips off path A at the strobe of cycle %0d (D_A %0d, replica at %0d)",
                         channel, error, strobe, deskew_a_at(u), replica_deskew_at(u)));
    return;
  end
  foreach (shift_cycle[e]) begin
    if (u > shift_cycle[e] + (shift_step[e] < 0 ? -shift_step[e] : shift_step[e]))
      lock_count[channel][e]++;
    else if (u > shift_cycle[e])
      window_count[channel][e]++;
  end

  cycles_left = ((1023 - longint'(word[2][9:0])) * TWO_32 - longint'(word[1])) / longint'(word[7]);
  if (word[2][31:16] == 16'h0 || word[2][9:0] < 3 || cycles_left < 32 * channels + 80)
    return;
  foreach (shift_cycle[e])
    if (shift_cycle[e] < u + 32 * channels + 80 &&
        shift_cycle[e] + (shift_step[e] < 0 ? -shift_step[e] : shift_step[e]) + 400 > u)
      return;
  dump_epoch = longint'(word[2][31:16]) - 1;
  certain = 1'b0;
  possible = 1'b0;
  foreach (shift_cycle[e]) begin
    longint length;
    longint first_state;
    longint last_state;

    length = shift_step[e] < 0 ? -shift_step[e] : shift_step[e];
    first_state = path_a_code(i, shift_cycle[e] - 17 - deskew_a_at(shift_cycle[e] - 1));
    last_state = path_a_code(i, shift_cycle[e] + length - 17 - deskew_a_at(shift_cycle[e]));
    if (dump_epoch >= code_epoch(first_state + 2 * TWO_32) - aligned_epoch_base[channel] &&
        dump_epoch <= code_epoch(last_state - 2 * TWO_32) - aligned_epoch_base[channel]) begin
      certain = 1'b1;
      retime_count[channel][e]++;
    end
    if (dump_epoch >= code_epoch(first_state - 2 * TWO_32) - aligned_epoch_base[channel] &&
        dump_epoch <= code_epoch(last_state + 2 * TWO_32) - aligned_epoch_base[channel])
      possible = 1'b1;
  end
  if (trace_records)
    $display("lock: channel %0d strobe %0d error %0.3f chips, dump epoch %0d retime %0d, certain %0d possible %0d",
             channel, strobe, error, dump_epoch, word[0][30], certain, possible);
  if (certain && !word[0][30])
    bench_fail($sformatf("channel %0d dump of code epoch %0d spans a code shift but has no retime flag",
                         channel, dump_epoch));
  if (!possible && word[0][30])
    bench_fail($sformatf("channel %0d dump of code epoch %0d carries the retime flag away from a code shift",
                         channel, dump_epoch));
endtask

// code error of a closed code loop, from the snapshot against path A's stream
task automatic check_code_track(int channel, logic [31:0] word [16], longint strobe);
  longint u;
  longint snapshot_state;
  longint expected;
  real    error;

  u = strobe + 3;
  snapshot_state = ((aligned_epoch_base[channel] + longint'(word[2][31:16])) * 1023 + longint'(word[2][9:0])) *
                   TWO_32 + longint'(word[1]);
  expected = path_a_code(aligned_satellite[channel], u - 17 - lock_deskew_first);
  error = real'(snapshot_state - expected) / real'(TWO_32);
  track_channel.push_back(channel);
  track_updates.push_back(int'(word[0][15:0]));
  track_error.push_back(error);
  if (trace_records)
    $display("track: channel %0d strobe %0d update %0d code error %0.4f chips G 0x%08h", channel, strobe,
             word[0][15:0], error, word[7]);
endtask

// |I| + |Q| of a prompt dump word of the record
function automatic int dump_size(logic [31:0] word);
  int in_phase;
  int quadrature;

  in_phase = signed_16(word[31:16]);
  quadrature = signed_16(word[15:0]);
  return (in_phase < 0 ? -in_phase : in_phase) + (quadrature < 0 ? -quadrature : quadrature);
endfunction

// prompt dumps of both paths against the PRN latched at the start
task automatic check_prn_record(int channel, logic [31:0] word [16]);
  int magnitude [2];

  magnitude[0] = dump_size(word[12]);
  magnitude[1] = dump_size(word[13]);
  $display("channel %0d record with PRN field %0d: prompt dump |I| + |Q| %0d on path A, %0d on path B", channel,
           word[0][20:16], magnitude[0], magnitude[1]);
  if (magnitude[0] < prn_magnitude_min[channel] || magnitude[1] < prn_magnitude_min[channel])
    bench_fail($sformatf("channel %0d prompt dumps %0d and %0d after a PRN write, at least %0d with the started PRN",
                         channel, magnitude[0], magnitude[1], prn_magnitude_min[channel]));
  if (word[0][20:16] != 5'(prn_started[channel]))
    bench_fail($sformatf("channel %0d record shows PRN field %0d, started with %0d", channel, word[0][20:16],
                         prn_started[channel]));
  prn_records[channel]++;
endtask

task automatic analyse_bank(logic [31:0] words [MAX_RECORD_WORDS]);
  logic [31:0] word [16];
  logic [15:0] tag_dump [MAX_CHANNELS];
  bit          updated [MAX_CHANNELS];
  int          difference;
  int          next;

  for (int w = 0; w < 16; w++)
    header_word[w] = words[w];
  if (words[4][3:0] != 4'(channels) || words[4][15:4] != 12'h0 || words[4][31:25] != 7'h0)
    bench_fail($sformatf("epoch %0d header word 4 is 0x%08h", words[0], words[4]));
  for (int w = 5; w < 16; w++)
    if (words[w] !== 32'h0)
      bench_fail($sformatf("epoch %0d header word %0d is 0x%08h, specified 0", words[0], w, words[w]));
  if (!strobe_was_planned(longint'(words[1])))
    bench_fail($sformatf("epoch %0d header gives strobe cycle %0d, which the bench never drove",
                         words[0], words[1]));

  if (trace_records)
    $display("epoch %0d: strobe cycle %0d, running channels 0x%03h, D 0x%08h, STROBE_COUNT 0x%08h", words[0],
             words[1], words[4][24:16], words[3], words[2]);
  if (longint'(words[1]) == deskew_check_strobe) begin
    deskew_check_seen = 1'b1;
    if (words[3][12:0] != 13'(deskew_check_value[0]) || words[3][28:16] != 13'(deskew_check_value[1]))
      bench_fail($sformatf("epoch %0d header D 0x%08h at the strobe of cycle %0d, expected D_A %0d and D_B %0d",
                           words[0], words[3], words[1], deskew_check_value[0], deskew_check_value[1]));
  end
  for (int c = 0; c < channels; c++) begin
    for (int w = 0; w < 16; w++)
      word[w] = words[16 * (c + 1) + w];
    updated[c] = word[10][31:16] != 16'h0;
    tag_dump[c] = word[9][15:0];

    // combining path and NCO update from the status tags
    if (updated[c]) begin
      difference = int'(16'(word[9][31:16] - word[9][15:0]));
      if (difference < combine_latency_min)
        combine_latency_min = difference;
      if (difference > combine_latency_max)
        combine_latency_max = difference;
      combine_latency_count++;
      if (difference != 6)
        bench_fail($sformatf("channel %0d combining latency %0d, specified 6", c, difference));
      difference = int'(16'(word[10][15:0] - word[9][15:0]));
      if (difference != 28)
        bench_fail($sformatf("channel %0d NCO update %0d cycles after the dump read, specified 28",
                             c, difference));
      prompt_magnitude_last[c] = signed_16(word[8][31:16]);
      if (prompt_magnitude_last[c] < 0)
        prompt_magnitude_last[c] = -prompt_magnitude_last[c];
    end

    if (trace_records)
      $display("epoch %0d channel %0d: run %0d updates %0d prompt I %0d Q %0d weights %0d %0d phase 0x%08h freq %0d F_A 0x%08h G 0x%08h chip %0d",
               words[0], c, word[0][31], word[0][15:0], signed_16(word[8][31:16]), signed_16(word[8][15:0]),
               word[11][31:16], word[11][15:0], word[14], int'(signed'(word[15])), word[5], word[7],
               word[2][9:0]);
    if (word[0][31]) begin
      record_seen[c] = 1'b1;
      record_strobe[c] = longint'(words[1]);
      for (int w = 0; w < 16; w++)
        record_word[c][w] = word[w];
      if (fade_check)
        check_fade(c, word);
      // the snapshot belongs to this run only if the channel was running at the strobe
      if (lock_check && words[4][16 + c] && longint'(words[1]) - aligned_start[c] > 8)
        check_code_lock(c, word, longint'(words[1]));
      if (track_check && words[4][16 + c] && longint'(words[1]) - aligned_start[c] > 8)
        check_code_track(c, word, longint'(words[1]));
      if (prn_watch[c])
        check_prn_record(c, word);
      if (aligned[c] && words[4][16 + c] && longint'(words[1]) - aligned_start[c] > 8) begin
        measure_sample_latency(c, word, 0);
        measure_sample_latency(c, word, 1);
      end
    end
  end

  // update interval from channels updated in consecutive slots
  for (int c = 0; c < channels; c++) begin
    next = (c + 1) % channels;
    if (updated[c] && updated[next]) begin
      difference = int'(16'(tag_dump[next] - tag_dump[c]));
      if (difference > 0 && difference < 64) begin
        if (difference < update_interval_min)
          update_interval_min = difference;
        if (difference > update_interval_max)
          update_interval_max = difference;
        update_interval_count++;
        if (difference != 32)
          bench_fail($sformatf("channels %0d and %0d updated %0d cycles apart, specified 32",
                               c, next, difference));
      end
    end
  end
endtask

task automatic check_bank(int bank);
  logic [31:0] words [MAX_RECORD_WORDS];
  logic [31:0] expected;
  int          epoch;
  int          mismatches;
  int          first_word;
  logic [11:0] base;

  base = bank ? 12'hC00 : 12'h800;
  for (int w = 0; w < 16 * (channels + 1); w++)
    reg_read(base + 12'(4 * w), words[w]);

  epoch = int'(words[0]);
  if (epoch != next_epoch)
    bench_fail($sformatf("bank %0d holds epoch %0d, expected epoch %0d", bank, epoch, next_epoch));
  if (model_epochs_done() <= epoch)
    bench_fail($sformatf("bank %0d handed over with epoch %0d before the model completed it", bank, epoch));
  if (model_epoch_bank(epoch) != bank)
    bench_fail($sformatf("epoch %0d is in bank %0d, the model put it in bank %0d",
                         epoch, bank, model_epoch_bank(epoch)));

  mismatches = 0;
  first_word = -1;
  for (int w = 0; w < 16 * (channels + 1); w++) begin
    expected = model_expected_word(epoch, w);
    if (words[w] !== expected) begin
      if (mismatches < 12)
        $display("MISMATCH epoch %0d bank %0d word %0d (%s, word %0d): read 0x%08h, model 0x%08h",
                 epoch, bank, w, w < 16 ? "header" : $sformatf("channel %0d", w / 16 - 1), w % 16,
                 words[w], expected);
      if (first_word < 0)
        first_word = w;
      mismatches++;
    end
  end
  if (mismatches != 0 && compare_model) begin
    $display("epoch %0d header: strobe cycle %0d, running channels 0x%03h, D 0x%08h", epoch, words[1],
             words[4][24:16], words[3]);
    bench_fail($sformatf("%0d record words of epoch %0d differ from the model, first word %0d",
                         mismatches, epoch, first_word));
  end

  analyse_bank(words);
  next_epoch = epoch + 1;
  epochs_checked++;
  total_epochs_checked++;
endtask

task automatic read_gstatus(output logic [31:0] status);
  reg_read(ADDR_GSTATUS, status);
  if (status[19:16] !== 4'(channels))
    bench_fail($sformatf("GSTATUS gives %0d channels, DVC_NUM_CHANNELS %0d", status[19:16], channels));
endtask

task automatic check_irq_level(bit owned_any);
  bit expected;

  expected = owned_any && irq_enable_shadow;
  if (irq !== expected) begin
    repeat (2) @(posedge apb_clk);
    if (irq !== expected)
      bench_fail($sformatf("irq = %b with banks %s and IRQ_ENABLE = %0d", irq,
                           owned_any ? "owned" : "free", irq_enable_shadow));
  end
endtask

task automatic release_banks(bit [1:0] mask);
  wait_release_window();
  reg_write(ADDR_BANK_RELEASE, {30'h0, mask});
  for (int b = 0; b < 2; b++) begin
    if (mask[b] && sw_owned[b]) begin
      model_release_bank(b);
      sw_owned[b] = 1'b0;
      bank_checked[b] = 1'b0;
    end
  end
endtask

task automatic service_banks_now();
  logic [31:0] status;
  logic [31:0] epoch_0;
  logic [31:0] epoch_1;
  int          first;
  bit [1:0]    release_mask;

  read_gstatus(status);
  last_poll = s_now();
  for (int b = 0; b < 2; b++) begin
    if (!status[8 + b] && sw_owned[b])
      bench_fail($sformatf("bank %0d left software without a release", b));
    sw_owned[b] = status[8 + b];
  end
  check_irq_level(status[9:8] != 2'b00);

  first = 0;
  if (sw_owned[0] && !bank_checked[0] && sw_owned[1] && !bank_checked[1]) begin
    reg_read(12'h800, epoch_0);
    reg_read(12'hC00, epoch_1);
    if (epoch_1 < epoch_0)
      first = 1;
  end
  for (int i = 0; i < 2; i++) begin
    int b;
    b = i ? 1 - first : first;
    if (sw_owned[b] && !bank_checked[b]) begin
      check_bank(b);
      bank_checked[b] = 1'b1;
    end
  end

  release_mask = 2'b00;
  for (int b = 0; b < 2; b++)
    if (sw_owned[b] && bank_checked[b])
      release_mask[b] = 1'b1;
  if (!hold_banks && release_mask != 2'b00)
    release_banks(release_mask);
endtask

// one process reads the banks, for the same reason as the APB transfers
bit service_request = 1'b0;

initial
  forever begin
    wait (service_request);
    service_banks_now();
    service_request = 1'b0;
  end

task automatic service_banks();
  service_request = 1'b1;
  wait (!service_request);
endtask

// a held bank keeps irq high, so poll at a slower pace then
function automatic bit banks_waiting();
  if (irq_enable_shadow && irq === 1'b1)
    return !(bank_checked[0] || bank_checked[1]) || (s_now() - last_poll > 100);
  return poll_gstatus && (s_now() - last_poll > 400);
endfunction

// STROBE_COUNT against the model before and after the read
task automatic check_strobe_count();
  logic [31:0] value_before;
  logic [31:0] value;
  logic [31:0] after;

  value_before = model_strobe_count();
  reg_read(ADDR_STROBE_COUNT, value);
  after = model_strobe_count();
  if (value !== value_before && value !== after)
    bench_fail($sformatf("STROBE_COUNT 0x%08h, model 0x%08h", value, after));
endtask
