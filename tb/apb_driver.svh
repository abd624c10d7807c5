// APB3 requester and register access tasks

localparam logic [11:0] ADDR_ID              = 12'h000;
localparam logic [11:0] ADDR_GSTATUS         = 12'h004;
localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h008;
localparam logic [11:0] ADDR_BANK_RELEASE    = 12'h00C;
localparam logic [11:0] ADDR_DESKEW          = 12'h040;
localparam logic [11:0] ADDR_DSP_CONFIG      = 12'h044;
localparam logic [11:0] ADDR_LOOP_GAIN       = 12'h048;
localparam logic [11:0] ADDR_STROBE_COUNT    = 12'h04C;
localparam logic [11:0] ADDR_SAMPLE_COUNT    = 12'h050;
localparam logic [11:0] REG_CTRL             = 12'h000;
localparam logic [11:0] REG_PRN              = 12'h004;
localparam logic [11:0] REG_CARRIER_SEED     = 12'h008;
localparam logic [11:0] REG_CODE_RATE_SEED   = 12'h00C;
localparam logic [11:0] REG_CODE_PHASE_SEED  = 12'h010;
localparam logic [11:0] REG_START_COUNT      = 12'h014;
localparam logic [31:0] ID_VALUE             = 32'h4456_4301;

localparam int APB_WAIT_LIMIT  = 64;
localparam int BRIDGE_WAIT_MAX = 12;

localparam int KIND_APB      = 0;
localparam int KIND_CORE     = 1;
localparam int KIND_BANK     = 2;
localparam int KIND_UNMAPPED = 3;

logic        apb_psel    = 1'b0;
logic        apb_penable = 1'b0;
logic        apb_pwrite  = 1'b0;
logic [11:0] apb_paddr   = '0;
logic [31:0] apb_pwdata  = '0;

realtime apb_done_time = -1.0;
bit      apb_aborted = 1'b0;
int      apb_last_waits = 0;
int      apb_accesses = 0;
bit      irq_enable_shadow = 1'b0;
realtime irq_enable_changed = 0.0;
bit      check_wait_states = 1'b1;

function automatic logic [11:0] channel_address(int channel, logic [11:0] register);
  return 12'h100 + 12'(32 * channel) + register;
endfunction

function automatic int address_kind(logic [11:0] address);
  logic [11:0] word;
  int          channel;

  word = {address[11:2], 2'b00};
  if (word <= ADDR_BANK_RELEASE)
    return KIND_APB;
  if (word >= ADDR_DESKEW && word <= ADDR_SAMPLE_COUNT)
    return KIND_CORE;
  if (word >= 12'h800)
    return KIND_BANK;
  if (word >= 12'h100) begin
    channel = int'(word - 12'h100) / 32;
    if (channel < channels && word[4:0] <= REG_START_COUNT[4:0])
      return KIND_CORE;
  end
  return KIND_UNMAPPED;
endfunction

// the requester drops its request when the APB reset is asserted
always @(negedge apb_rst_n) begin
  apb_aborted = 1'b1;
  apb_psel <= 1'b0;
  apb_penable <= 1'b0;
end

// Every transfer runs in this one process, so that the checks exist once in the model of the
// bench; Verilator would otherwise copy them into every caller.

localparam int MODE_RAW        = 0;
localparam int MODE_OKAY       = 1;
localparam int MODE_ERROR      = 2;
localparam int MODE_ERROR_ZERO = 3;

bit          request_valid = 1'b0;
bit          request_write;
logic [11:0] request_address;
logic [31:0] request_wdata;
int          request_mode;
logic [31:0] response_rdata;
bit          response_slverr;
bit          response_aborted;

// wait states: one for APB-side registers and banks, the bridge round trip for core registers
task automatic check_response(int mode, bit write, logic [11:0] address, logic [31:0] wdata,
                              logic [31:0] rdata, bit slverr, bit aborted, int waits);
  int          kind;
  logic [11:0] word;

  if (mode == MODE_RAW)
    return;
  kind = address_kind(address);
  word = {address[11:2], 2'b00};
  if (aborted)
    bench_fail($sformatf("%s of 0x%03h cut by the APB reset", write ? "write" : "read", address));
  if (mode == MODE_OKAY && slverr)
    bench_fail($sformatf("%s of 0x%03h ends with apb_pslverr", write ? "write" : "read", address));
  if (mode != MODE_OKAY && !slverr)
    bench_fail($sformatf("%s of 0x%03h ends without apb_pslverr", write ? "write" : "read", address));
  if (mode == MODE_ERROR_ZERO && rdata !== 32'h0)
    bench_fail($sformatf("read of 0x%03h with apb_pslverr returns 0x%08h, expected 0", address, rdata));
  if (check_wait_states && (kind == KIND_APB || kind == KIND_BANK) && waits != 1)
    bench_fail($sformatf("%0d wait states at APB-side address 0x%03h, expected 1", waits, address));
  if (check_wait_states && (kind == KIND_CORE || kind == KIND_UNMAPPED) && waits > BRIDGE_WAIT_MAX)
    bench_fail($sformatf("%0d wait states at address 0x%03h, more than %0d", waits, address,
                         BRIDGE_WAIT_MAX));

  // a completed write reaches the model at the next core_clk edge
  if (write && mode == MODE_OKAY) begin
    if (word == ADDR_IRQ_ENABLE) begin
      irq_enable_shadow = wdata[0];
      irq_enable_changed = $realtime;
    end
    if (kind == KIND_CORE && word != ADDR_STROBE_COUNT && word != ADDR_SAMPLE_COUNT)
      model_write_reg(word, wdata);
  end
endtask

initial begin
  int          waits;
  logic [31:0] rdata;
  bit          slverr;
  bit          aborted;

  forever begin
    wait (request_valid);
    if ($realtime != apb_done_time)
      @(posedge apb_clk);
    apb_aborted = 1'b0;
    aborted = 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= request_write;
    apb_paddr <= request_address;
    apb_pwdata <= request_wdata;

    @(posedge apb_clk);
    if (apb_aborted)
      aborted = 1'b1;
    else
      apb_penable <= 1'b1;

    waits = 0;
    while (!aborted) begin
      @(posedge apb_clk);
      if (apb_aborted) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        bench_fail($sformatf("apb_pready stays low for %0d cycles at address 0x%03h", waits,
                             request_address));
        break;
      end
    end

    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_done_time = $realtime;
    apb_last_waits = waits;
    apb_accesses++;
    check_response(request_mode, request_write, request_address, request_wdata, rdata, slverr, aborted,
                   waits);
    response_rdata = rdata;
    response_slverr = slverr;
    response_aborted = aborted;
    request_valid = 1'b0;
  end
end

task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] wdata, input int mode,
                        output logic [31:0] rdata, output bit slverr, output bit aborted);
  wait (!request_valid);
  request_write = write;
  request_address = address;
  request_wdata = wdata;
  request_mode = mode;
  request_valid = 1'b1;
  wait (!request_valid);
  rdata = response_rdata;
  slverr = response_slverr;
  aborted = response_aborted;
endtask

task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
  apb_call(write, address, wdata, MODE_RAW, rdata, slverr, aborted);
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  bit slverr;
  bit aborted;

  apb_call(1'b0, address, '0, MODE_OKAY, data, slverr, aborted);
endtask

task automatic reg_read_error(input logic [11:0] address, input bit check_zero);
  logic [31:0] data;
  bit          slverr;
  bit          aborted;

  apb_call(1'b0, address, '0, check_zero ? MODE_ERROR_ZERO : MODE_ERROR, data, slverr, aborted);
endtask

task automatic reg_write_raw(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
  logic [31:0] unused;
  bit          slverr;
  bit          aborted;

  apb_call(1'b1, address, data, expect_error ? MODE_ERROR : MODE_OKAY, unused, slverr, aborted);
endtask

task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
  reg_write_raw(address, data, 1'b0);
endtask
