// Satellite signal generator for both IF paths

localparam int        MAX_SATELLITES = 6;
localparam longint    TWO_32 = 64'sh1_0000_0000;
localparam bit [31:0] IF_WORD = 32'h4000_0000;
localparam real       SAMPLE_RATE_HZ = 102.3e6;
localparam real       PI = 3.14159265358979323846;

bit        sat_enabled   [MAX_SATELLITES];
int        sat_prn       [MAX_SATELLITES];
real       sat_amplitude [MAX_SATELLITES][2];
longint    sat_start     [MAX_SATELLITES];
longint    sat_code_phase[MAX_SATELLITES];
longint    sat_code_rate [MAX_SATELLITES];
bit [31:0] sat_carrier   [MAX_SATELLITES][2];
bit [31:0] sat_phase     [MAX_SATELLITES][2];

longint    path_delay [2];
real       noise_amplitude = 0.0;
bit [31:0] noise_state [2];

bit        ca_code [33][1023];

// GPS C/A codes
function automatic void build_ca_codes();
  int        tap_a [32] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                            1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  int        tap_b [32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                            4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};
  bit [10:1] g1;
  bit [10:1] g2;
  bit        feedback_1;
  bit        feedback_2;

  for (int prn = 1; prn <= 32; prn++) begin
    g1 = '1;
    g2 = '1;
    for (int i = 0; i < 1023; i++) begin
      ca_code[prn][i] = g1[10] ^ g2[tap_a[prn - 1]] ^ g2[tap_b[prn - 1]];
      feedback_1 = g1[3] ^ g1[10];
      feedback_2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
      g1 = {g1[9:1], feedback_1};
      g2 = {g2[9:1], feedback_2};
    end
  end
endfunction

// first ten chips, octal, from the GPS interface specification
function automatic bit ca_codes_look_right();
  bit [9:0] first [1:3];

  for (int prn = 1; prn <= 3; prn++)
    for (int i = 0; i < 10; i++)
      first[prn][9 - i] = ca_code[prn][i];
  return first[1] == 10'o1440 && first[2] == 10'o1620 && first[3] == 10'o1710;
endfunction

function automatic bit [31:0] carrier_word(real doppler_hz);
  longint offset;

  offset = longint'($floor(doppler_hz * 4294967296.0 / SAMPLE_RATE_HZ + 0.5));
  return IF_WORD + offset[31:0];
endfunction

function automatic longint floor_div(longint a, longint b);
  longint q;

  q = a / b;
  if ((a % b != 0) && ((a < 0) != (b < 0)))
    q = q - 1;
  return q;
endfunction

function automatic longint ceil_div(longint a, longint b);
  return -floor_div(-a, b);
endfunction

// code NCO of satellite i, k samples after its start: chips * 2^32 + phase
function automatic longint code_state(int i, longint k);
  return sat_code_phase[i] + k * sat_code_rate[i];
endfunction

function automatic void clear_satellites();
  for (int i = 0; i < MAX_SATELLITES; i++)
    sat_enabled[i] = 1'b0;
  path_delay[0] = 0;
  path_delay[1] = 0;
endfunction

function automatic void add_satellite(int i, int prn, real amplitude_a, real amplitude_b,
                                      longint start_tick, longint code_phase, longint code_rate,
                                      real doppler_hz, real differential_hz,
                                      bit [31:0] phase_a, bit [31:0] phase_b);
  sat_enabled[i] = 1'b1;
  sat_prn[i] = prn;
  sat_amplitude[i][0] = amplitude_a;
  sat_amplitude[i][1] = amplitude_b;
  sat_start[i] = start_tick;
  sat_code_phase[i] = code_phase;
  sat_code_rate[i] = code_rate;
  sat_carrier[i][0] = carrier_word(doppler_hz);
  sat_carrier[i][1] = carrier_word(doppler_hz + differential_hz);
  sat_phase[i][0] = phase_a;
  sat_phase[i][1] = phase_b;
endfunction

// triangular noise from two bytes of the LFSR x^32 + x^22 + x^2 + x + 1
function automatic real next_noise(int path);
  bit [31:0] state;
  int        sum;

  state = noise_state[path];
  for (int i = 0; i < 16; i++)
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  noise_state[path] = state;
  sum = int'(state[7:0]) + int'(state[15:8]);
  return noise_amplitude * (real'(sum) / 255.0 - 1.0);
endfunction

function automatic logic [3:0] generate_sample(int path, longint tick_now);
  real       sum;
  longint    k;
  longint    chips;
  longint    index;
  bit [31:0] elapsed;
  bit [31:0] theta;
  real       code;
  int        value;

  sum = 0.0;
  for (int i = 0; i < MAX_SATELLITES; i++) begin
    if (sat_enabled[i]) begin
      k = tick_now - path_delay[path] - sat_start[i];
      chips = code_state(i, k) >>> 32;
      index = chips % 1023;
      if (index < 0)
        index = index + 1023;
      code = ca_code[sat_prn[i]][index] ? -1.0 : 1.0;
      elapsed = 32'(tick_now - sat_start[i]);
      theta = sat_phase[i][path] + sat_carrier[i][path] * elapsed;
      sum = sum + sat_amplitude[i][path] * code * $cos(2.0 * PI * real'(theta) / 4294967296.0);
    end
  end
  sum = sum + next_noise(path);

  value = int'($floor(sum + 0.5));
  if (value > 7)
    value = 7;
  if (value < -8)
    value = -8;
  return value[3:0];
endfunction
