`timescale 1ns/1ps

module reset_phase_tb;

  localparam real CORE_PERIOD = 7.0;
  localparam real REG_PERIOD = 20.0;
  localparam real REG_PHASE = 2.3;
  localparam real INPUT_DELAY = 5.0;
  localparam real INPUT_BUDGET = 9.0;
  localparam int TIMEOUT = 64;
  localparam int LOG_SIZE = 4096;

  localparam int REGISTER_PHASES = 16;
  localparam int CORE_PHASES = 16;
  localparam int ACCESS_PHASES = 6;
  localparam int PHASES = REGISTER_PHASES + CORE_PHASES + ACCESS_PHASES;
  localparam int REGISTER = 0;
  localparam int CORE = 1;
  localparam int ACCESS = 2;

  localparam logic [5:0] ADDR_CODE = 6'h03;
  localparam logic [5:0] ADDR_TARGET = 6'h08;
  localparam logic [5:0] ADDR_INFO = 6'h1F;
  localparam logic [5:0] ADDR_IDLE = 6'h04;
  localparam logic [31:0] CODE_RESET = 32'h0040_0000;
  localparam logic [31:0] CODE_MASK = 32'h00FF_07FF;
  localparam logic [31:0] IDLE_DATA = 32'h00C6_0639;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic slot_strobe = 1'b0;
  logic mac_ready = 1'b1;
  logic mac_valid;
  logic [63:0] mac_data;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = ADDR_IDLE;
  logic [31:0] reg_wdata = IDLE_DATA;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  firetail_rge dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // delays
  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("RESET PHASE FAIL: no SDF file given (+sdf=)");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

  // nets of the final netlist
  // the core side is sampled at the clock pin of a configuration register, the hand-over at
  // the request flop and the core's first synchronizer stage
  wire config_clock = dut.\u_config/cfg_target[0]_reg .CLK;
  wire request = dut.\u_regport.request ;
  wire request_clock = dut.\u_regport/request_reg .CLK;
  wire stage1_clock = dut.\u_regport/u_request_sync/stage1_reg .CLK;
  wire core_access = dut.access;
  wire core_write = dut.access_write;
  wire [5:0] core_address = {dut.\access_address[5] , dut.\access_address[4] , dut.\access_address[3] ,
                             dut.\access_address[2] , dut.\access_address[1] , dut.\access_address[0] };
  wire [31:0] core_data = {8'b0,
    dut.\access_write_data[23] , dut.\access_write_data[22] , dut.\access_write_data[21] ,
    dut.\access_write_data[20] , dut.\access_write_data[19] , dut.\access_write_data[18] ,
    dut.\access_write_data[17] , dut.\access_write_data[16] , 3'b0,
    dut.\access_write_data[12] , dut.\access_write_data[11] , dut.\access_write_data[10] ,
    dut.\access_write_data[9] , dut.\access_write_data[8] , dut.\access_write_data[7] ,
    dut.\access_write_data[6] , dut.\access_write_data[5] , dut.\access_write_data[4] ,
    dut.\access_write_data[3] , dut.\access_write_data[2] , dut.\access_write_data[1] ,
    dut.\access_write_data[0] };

  // results
  int errors = 0;
  int failed_phases = 0;
  int phase = -1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, phase %0d: %s", $realtime, phase, text);
  endtask

  function automatic string hex(input logic [31:0] value);
    return $sformatf("%04h_%04h", value[31:16], value[15:0]);
  endfunction

  // clock arrival
  real reg_edge = 0.0;
  real core_edge = 0.0;
  real reg_latency = -1.0;
  real core_latency = -1.0;

  always @(posedge reg_clk)
    reg_edge = $realtime;

  always @(posedge core_clk)
    core_edge = $realtime;

  always @(posedge request_clock)
    reg_latency = $realtime - reg_edge;

  always @(posedge stage1_clock)
    core_latency = $realtime - core_edge;

  // hand-over
  // the core performs the request if its first synchronizer stage is clocked while the
  // request flop still holds it
  real request_rise = 0.0;
  real request_fall = 0.0;
  real core_seen = -1.0;

  always @(posedge request) begin
    request_rise = $realtime;
    core_seen = -1.0;
  end

  always @(negedge request)
    request_fall = $realtime;

  always @(posedge stage1_clock)
    if (request === 1'b1 && core_seen < 0.0)
      core_seen = $realtime;

  // core side
  int core_count = 0;
  logic core_log_write [LOG_SIZE];
  logic [5:0] core_log_address [LOG_SIZE];
  logic [31:0] core_log_data [LOG_SIZE];

  always @(negedge config_clock) begin
    if (core_access === 1'b1) begin
      if (core_count < LOG_SIZE) begin
        core_log_write[core_count] = core_write;
        core_log_address[core_count] = core_address;
        core_log_data[core_count] = core_data;
      end
      core_count++;
    end else if (core_access !== 1'b0 && core_rst_n) begin
      fail("access into the core is unknown");
    end
  end

  // port side
  // outputs are sampled at the port's clock edge, before the edge reaches the registers
  real output_change = 0.0;
  real reset_assertion = 0.0;

  always @(reg_ack or reg_rdata)
    output_change = $realtime;

  always @(negedge reg_rst_n)
    reset_assertion = $realtime;

  always @(posedge reg_clk) begin
    if (reg_rst_n && $realtime - output_change < 0.5)
      fail($sformatf("reg_ack or reg_rdata changed %0.3f ns before the sampling edge", $realtime - output_change));
    if (!reg_rst_n && core_rst_n && $realtime - reset_assertion > 5.0 && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail($sformatf("reg_ack %b and reg_rdata %h during the register reset", reg_ack, reg_rdata));
  end

  // the master drops its request at a register reset and drives another address
  always @(negedge reg_rst_n)
    idle_bus();

  task automatic idle_bus();
    reg_req = 1'b0;
    reg_we = 1'b1;
    reg_addr = ADDR_IDLE;
    reg_wdata = IDLE_DATA;
  endtask

  // the master drives its inputs this long after each reg_clk edge
  task automatic next_slot();
    @(posedge reg_clk);
    #(INPUT_DELAY);
  endtask

  // one four-phase access, begun in a slot; done is low when a register reset cut it
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    int cycles;
    done = 1'b0;
    read_data = 'x;
    if (!reg_rst_n)
      return;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;

    cycles = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n)
        return;
      if (reg_ack === 1'b1)
        break;
      if (reg_ack !== 1'b0)
        fail("reg_ack is unknown");
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for address %h", TIMEOUT, address));
        idle_bus();
        return;
      end
    end
    read_data = reg_rdata;
    if (write && reg_rdata !== '0)
      fail($sformatf("reg_rdata %h with the acknowledge of a write", reg_rdata));
    done = 1'b1;

    #(INPUT_DELAY);
    if (!reg_rst_n)
      return;
    idle_bus();
    cycles = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n || reg_ack === 1'b0)
        return;
      cycles++;
      if (cycles > TIMEOUT) begin
        fail("reg_ack stayed high after reg_req fell");
        return;
      end
    end
  endtask

  task automatic write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    next_slot();
    access(1'b1, address, data, ignored, done);
    if (!done)
      fail($sformatf("write of %s to %h did not complete", hex(data), address));
  endtask

  task automatic read(input logic [5:0] address, output logic [31:0] data);
    bit done;
    next_slot();
    access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic expect_read(input logic [5:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== value)
      fail($sformatf("%s: address %h reads %s, expected %s", what, address, hex(data), hex(value)));
  endtask

  // core accesses since a mark, against the sequence that the master's accesses allow
  logic expected_write [4];
  logic [31:0] expected_data [4];

  function automatic bit core_matches(input int first, input int count, input logic [5:0] address);
    if (core_count - first != count)
      return 1'b0;
    for (int index = 0; index < count; index++) begin
      if (first + index >= LOG_SIZE)
        return 1'b0;
      if (core_log_write[first + index] !== expected_write[index] || core_log_address[first + index] !== address)
        return 1'b0;
      if (expected_write[index] && core_log_data[first + index] !== expected_data[index])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string core_listing(input int first);
    string text = "";
    for (int index = first; index < core_count && index < LOG_SIZE; index++)
      if (core_log_write[index])
        text = {text, $sformatf(" write %h %s,", core_log_address[index], hex(core_log_data[index]))};
      else
        text = {text, $sformatf(" read %h,", core_log_address[index])};
    return text;
  endfunction

  // phases
  // register phases step over one reg_clk cycle from the accepting edge; core phases step over
  // one core period around the first core edge that samples the request, from the request's
  // rise and the reset's clearing delay measured in the register phases; access phases fall
  // later in the handshake, up to its end
  int phase_kind [PHASES];
  real phase_offset [PHASES];
  real clear_delay = -1.0;
  real rise_delay = -1.0;

  initial
    for (int index = 0; index < PHASES; index++) begin
      if (index < REGISTER_PHASES) begin
        phase_kind[index] = REGISTER;
        phase_offset[index] = -2.5 + index * REG_PERIOD / REGISTER_PHASES;
      end else if (index < REGISTER_PHASES + CORE_PHASES) begin
        phase_kind[index] = CORE;
        phase_offset[index] = (index - REGISTER_PHASES - CORE_PHASES / 2 + 0.5) * CORE_PERIOD / CORE_PHASES;
      end else begin
        phase_kind[index] = ACCESS;
        phase_offset[index] = 21.25 * (index - REGISTER_PHASES - CORE_PHASES + 1);
      end
    end

  function automatic real after(input real time_ns, input real period, input real first_edge);
    return first_edge + $ceil((time_ns - first_edge) / period) * period;
  endfunction

  function automatic real reg_phase_of(input real time_ns);
    real offset = time_ns - REG_PHASE;
    return offset - $floor(offset / REG_PERIOD) * REG_PERIOD;
  endfunction

  function automatic real core_phase_of(input real time_ns);
    real offset = time_ns - CORE_PERIOD / 2;
    return offset - $floor(offset / CORE_PERIOD) * CORE_PERIOD;
  endfunction

  task automatic run_phase(input int index);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] last_value;
    logic [31:0] data;
    logic [31:0] ignored;
    bit acknowledged;
    int errors_before;
    int mark;
    real accept;
    real sample;
    real assertion;
    real release_time;
    real rise;
    real fall;
    real seen;
    string kind;
    string hand_over;
    string outcome;

    phase = index;
    errors_before = errors;
    old_value = CODE_MASK & (32'h00AA_02AA ^ {8'b0, 8'(index), 5'b0, 11'(index)});
    new_value = old_value ^ CODE_MASK;
    last_value = CODE_MASK & (32'h0033_0333 + 32'(index));

    write(ADDR_CODE, old_value);
    mark = core_count;

    // the second write and the reset
    next_slot();
    accept = $realtime - INPUT_DELAY + REG_PERIOD;
    case (phase_kind[index])
      REGISTER: begin
        kind = "register";
        assertion = accept + phase_offset[index];
      end
      CORE: begin
        kind = "core";
        if (clear_delay < 0.0 || rise_delay < 0.0 || core_latency < 0.0) begin
          fail("no measured delays to place the core phases by");
          assertion = accept;
        end else begin
          sample = after(accept + rise_delay - core_latency, CORE_PERIOD, CORE_PERIOD / 2) + core_latency;
          assertion = sample + phase_offset[index] - clear_delay;
        end
      end
      default: begin
        kind = "access";
        assertion = accept + phase_offset[index];
      end
    endcase
    release_time = assertion + 5.0 + 2.5 * (index % 16);

    fork
      access(1'b1, ADDR_CODE, new_value, ignored, acknowledged);
      begin
        #(assertion - $realtime);
        reg_rst_n = 1'b0;
        #(release_time - assertion);
        reg_rst_n = 1'b1;
      end
    join
    rise = request_rise;
    fall = request_fall;
    seen = core_seen;

    // delays for the core phases
    if (rise >= accept && rise < assertion && fall >= assertion && fall < assertion + REG_PERIOD)
      clear_delay = fall - assertion;
    if (rise >= accept && rise < accept + REG_PERIOD)
      rise_delay = rise - accept;

    // the register holds one value whole, and the core saw the cut write once or not at all
    read(ADDR_CODE, data);
    write(ADDR_CODE, last_value);
    expect_read(ADDR_CODE, last_value, "write after the reset");

    if (data === old_value) begin
      outcome = "old";
      expected_write = '{1'b0, 1'b1, 1'b0, 1'b0};
      expected_data = '{32'h0, last_value, 32'h0, 32'h0};
      if (!core_matches(mark, 3, ADDR_CODE))
        fail($sformatf("the core took%s expected read, write %s, read", core_listing(mark), hex(last_value)));
    end else if (data === new_value) begin
      outcome = "new";
      expected_write = '{1'b1, 1'b0, 1'b1, 1'b0};
      expected_data = '{new_value, 32'h0, last_value, 32'h0};
      if (!core_matches(mark, 4, ADDR_CODE))
        fail($sformatf("the core took%s expected write %s, read, write %s, read", core_listing(mark),
                       hex(new_value), hex(last_value)));
    end else begin
      outcome = "mix";
      fail($sformatf("CODE%0d reads %s after the reset, neither the old %s nor the new %s", ADDR_CODE,
                     hex(data), hex(old_value), hex(new_value)));
    end
    if (acknowledged && outcome != "new")
      fail("the write was acknowledged and is not in the register");

    // the core's first sample of the request against the reset's clearing of it
    if (rise < accept)
      hand_over = "no request";
    else if (seen < 0.0)
      hand_over = "not sampled";
    else if (fall >= assertion && fall < assertion + REG_PERIOD)
      hand_over = $sformatf("%+7.3f ns", seen - fall);
    else
      hand_over = "sampled";

    if (errors != errors_before)
      failed_phases++;
    $display("%5d  %-8s %+7.2f  %10.3f  %5.2f  %4.2f  %5.2f  %4.2f  %-11s  %-5s  %-3s %s  %s", index, kind,
             phase_offset[index], assertion, reg_phase_of(assertion), core_phase_of(assertion),
             reg_phase_of(release_time), core_phase_of(release_time), hand_over, acknowledged ? "ack" : "cut",
             outcome, hex(data), errors == errors_before ? "PASS" : "FAIL");
  endtask

  initial begin
    int phase_count;

    if (!$value$plusargs("phases=%d", phase_count) || phase_count > PHASES)
      phase_count = PHASES;

    // out of reset
    repeat (4) @(posedge reg_clk);
    #(INPUT_DELAY);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    expect_read(ADDR_INFO, 32'h0000_0106, "INFO after reset");

    // the master's slot against the clock's arrival at the port registers
    // a clock that reaches the registers with no delay means that no SDF delay was applied
    if (reg_latency <= 0.0 || core_latency <= 0.0)
      fail("the clocks reach the register port with no delay, so the SDF file was not applied");
    else if (INPUT_DELAY <= reg_latency || INPUT_DELAY >= reg_latency + REG_PERIOD - INPUT_BUDGET)
      fail($sformatf("inputs change %0.2f ns after the reg_clk edge, outside the budget from its arrival %0.3f ns",
                     INPUT_DELAY, reg_latency));
    $display("reg_clk reaches the request flop %0.3f ns after the port, core_clk the first synchronizer stage %0.3f ns",
             reg_latency, core_latency);

    $display("phase  kind      offset  reset (ns)  reset phase  release     core sample  write  CODE%0d          result",
             ADDR_CODE);
    $display("                                     reg  core    reg  core   to clear");
    for (int index = 0; index < phase_count; index++)
      run_phase(index);
    phase = -1;

    // every other configuration register keeps its reset value
    for (int address = 0; address < 8; address++)
      if (6'(address) != ADDR_CODE)
        expect_read(6'(address), CODE_RESET, "after all phases");
    expect_read(ADDR_TARGET, 32'h0, "after all phases");
    if (clear_delay >= 0.0 && rise_delay >= 0.0)
      $display("request rises %0.3f ns after the accepting edge and clears %0.3f ns after the reset", rise_delay,
               clear_delay);

    $display("%0d of %0d phases passed, %0d errors, %0d core accesses", phase_count - failed_phases, phase_count,
             errors, core_count);
    if (errors == 0 && phase_count == PHASES)
      $display("RESET PHASE PASS");
    else
      $display("RESET PHASE FAIL");
    $finish;
  end

endmodule
