`timescale 1ns/1ps

module antlia_sce_bist_tb;

  localparam int COMMAND_DEPTH = 4096;
  localparam int WORD_DEPTH = 4096;
  localparam int INIT_CYCLES = 1024;
  localparam int PROGRESS_LIMIT = 40000;
  localparam longint CYCLE_LIMIT = 160000;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam string CASES = "build/bist/src/tests/cases/";

  // cfg_clk starts at an odd picosecond, so its edges never meet a core clock edge at 9.708 ns
  localparam real CFG_PHASE_NS = 13.371;

  // the whole test with no event in flight, from the taken start to done
  localparam int BIST_CYCLES_IDLE = 24582;

  // Edges at which A_BIST_EN rises and falls, counted from the edge at which evt_ready falls for a start taken on an
  // idle core: two cycles with every A_MEN low before the rise, and done two edges after the fall.
  localparam int SELECT_RISE = 2;
  localparam int SELECT_FALL = BIST_CYCLES_IDLE - 2;

  // a core reset of about the initialization's length with the block idle
  localparam int LONG_RESET_CYCLES = 1030;

  // An event taken in the cycle after the start is binned before entry, which takes five cycles, or six when
  // it waits for a read slot.
  localparam int DRAIN_CYCLES = 6;

  // reg_ack rises two to three cfg_clk periods (8.2 to 12.4 cycles) after the core's acknowledge. The core
  // acknowledges a start one cycle before it is taken and a write that waited one cycle after done, so their
  // reg_ack edges lie the BIST's cycles plus 2, give or take 4.2, apart.
  localparam int PORT_EARLY = 3;
  localparam int PORT_LATE = 7;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] THRESHOLD0 = 8'h08;
  localparam logic [7:0] THRESHOLD1 = 8'h09;
  localparam logic [7:0] WEIGHT0 = 8'h10;
  localparam logic [7:0] BIST_CONTROL = 8'h30;
  localparam logic [7:0] BIST_STATUS = 8'h31;
  localparam logic [7:0] BIST_CYCLES = 8'h32;
  localparam logic [7:0] BIST_SELECT = 8'h33;
  localparam logic [7:0] BIST_RESULT = 8'h34;
  localparam logic [7:0] BIST_BITS_LOW = 8'h35;
  localparam logic [7:0] BIST_BITS_HIGH = 8'h36;

  localparam logic [31:0] START = 32'hb157_0001;

  // BIST_STATUS
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] FAIL = 32'h4;
  localparam logic [31:0] REFUSED = 32'h8;

  // STATUS
  localparam logic [31:0] INITIALIZED = 32'h1;
  localparam logic [31:0] PASS_BUSY = 32'h2;
  localparam logic [31:0] CLEAR_BUSY = 32'h4;

  localparam logic [15:0] WINDOW_END_WORD = 16'h8000;

  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic evt_valid;
  logic evt_ready;
  logic [6:0] evt_x;
  logic [6:0] evt_y;
  logic evt_pol;
  logic evt_window_end;
  logic spk_valid;
  logic spk_ready;
  logic [5:0] spk_x;
  logic [5:0] spk_y;
  logic [2:0] spk_ch;
  logic spk_window_end;
  logic reg_req;
  logic reg_ack;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  antlia_sce dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_x(evt_x),
    .evt_y(evt_y),
    .evt_pol(evt_pol),
    .evt_window_end(evt_window_end),
    .spk_valid(spk_valid),
    .spk_ready(spk_ready),
    .spk_x(spk_x),
    .spk_y(spk_y),
    .spk_ch(spk_ch),
    .spk_window_end(spk_window_end),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  string test_name;
  bit failed;
  longint cycle;
  longint last_progress;
  longint release_cycle;
  bit initialized_seen;
  longint initialized_cycle;
  longint init_latency;

  // event source
  logic [15:0] event_queue [COMMAND_DEPTH];
  int queue_head;
  int queue_tail;
  bit stream_on;
  bit offer_from_stream;
  bit offer_taken;
  int events_accepted;
  int events_queued;
  int ends_accepted;
  bit end_held;
  longint last_accept_cycle;

  // spike side
  logic [15:0] expected [WORD_DEPTH];
  int expected_count;
  int received;
  int words_compared;
  int ends_received;
  bit spike_pending;
  logic [15:0] pending_word;
  int ready_percent;

  // evt_ready edges
  bit ready_before;
  longint ready_fall;
  longint ready_rise;

  // register port
  bit port_busy;
  longint cfg_edges;
  int ack_edges;
  longint ack_cycle;
  int register_accesses;
  logic [31:0] control_shadow;

  // case data
  logic [63:0] commands [COMMAND_DEPTH];
  int command_count;
  string case_name;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.708;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 0;
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = 1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  // failure and watchdog
  // The calling process runs on after $finish until the time step ends, so it is stopped here.
  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("ERROR %s, cycle %0d, case %s, word %0d of %0d", reason, cycle, case_name, received, expected_count);
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
    forever #1000;
  endtask

  task automatic progress();
    last_progress = cycle;
  endtask

  always @(posedge clk) begin
    if (cycle - last_progress > PROGRESS_LIMIT) fail("watchdog, no progress");
    if (cycle > CYCLE_LIMIT) fail("watchdog, run too long");
  end

  // event stream
  // Stream events are random pixels, offered in every cycle and withdrawn only when the stream stops.
  task automatic queue_event(logic window_end, logic pol, logic [6:0] y, logic [6:0] x);
    if (queue_tail >= COMMAND_DEPTH) fail("event queue full");
    event_queue[queue_tail] = {window_end, pol, y, x};
    queue_tail++;
    events_queued++;
  endtask

  task automatic event_side();
    if (offer_taken) begin
      evt_valid = 0;
      offer_taken = 0;
    end
    if (evt_valid && offer_from_stream && !stream_on) evt_valid = 0;
    if (!evt_valid && queue_head < queue_tail) begin
      {evt_window_end, evt_pol, evt_y, evt_x} = event_queue[queue_head];
      queue_head++;
      offer_from_stream = 0;
      evt_valid = 1;
    end else if (!evt_valid && stream_on) begin
      evt_x = 7'($urandom);
      evt_y = 7'($urandom);
      evt_pol = 1'($urandom);
      evt_window_end = 0;
      offer_from_stream = 1;
      evt_valid = 1;
    end

    if (!initialized_seen && evt_ready) begin
      if (cycle - release_cycle < INIT_CYCLES) fail($sformatf("evt_ready high %0d cycles after the core reset", cycle - release_cycle));
      initialized_seen = 1;
      initialized_cycle = cycle;
      if (init_latency < 0) init_latency = cycle - release_cycle;
    end
    if (end_held && evt_ready) end_held = 0;

    if (evt_valid && evt_ready) begin
      offer_taken = 1;
      last_accept_cycle = cycle + 1;
      progress();
      if (offer_from_stream) begin
        events_queued++;
      end
      events_accepted++;
      if (evt_window_end) begin
        ends_accepted++;
        end_held = 1;
      end
    end
  endtask

  // spike words
  task automatic spike_side();
    logic [15:0] word;
    spk_ready = $urandom_range(99) < ready_percent;
    word = {spk_window_end, spk_ch, spk_y, spk_x};
    if (spike_pending && !(spk_valid && word == pending_word)) fail($sformatf("spike word %04h changed or withdrawn before spk_ready took it", pending_word));
    if (spk_valid && spk_ready) begin
      if (received >= expected_count) fail($sformatf("spike word %04h with none expected", word));
      if (word != expected[received]) begin
        fail($sformatf("spike word %0d is %04h (window_end %0d ch %0d y %0d x %0d), expected %04h", received, word,
                       word[15], word[14:12], word[11:6], word[5:0], expected[received]));
      end
      received++;
      words_compared++;
      if (word[15]) ends_received++;
      progress();
      spike_pending = 0;
    end else begin
      spike_pending = spk_valid;
      pending_word = word;
    end
  endtask

  task automatic expect_word(logic [15:0] word);
    if (expected_count >= WORD_DEPTH) fail("expected word list full");
    expected[expected_count] = word;
    expected_count++;
  endtask

  // Inputs are driven and outputs sampled at the falling edge, away from the gated clock edges.
  always @(negedge clk) begin
    if (!rst_n) begin
      if (evt_ready) fail("evt_ready high during the core reset");
      if (spk_valid) fail("spk_valid high during the core reset");
      evt_valid = 0;
      offer_taken = 0;
      spike_pending = 0;
      ready_before = 0;
    end else begin
      event_side();
      spike_side();
      if (evt_ready != ready_before) begin
        if (evt_ready) ready_rise = cycle;
        else ready_fall = cycle;
      end
      ready_before = evt_ready;
    end
  end

  // register port
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, input bit now = 0);
    longint request_edge;
    if (port_busy) fail("two accesses on the register port at once");
    port_busy = 1;
    if (!now) @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    request_edge = cfg_edges;
    do @(negedge cfg_clk); while (!reg_ack);
    value = reg_rdata;
    ack_edges = int'(cfg_edges - request_edge);
    ack_cycle = cycle;
    reg_req = 0;
    reg_we = $urandom_range(1);
    reg_addr = $urandom;
    reg_wdata = $urandom;
    request_edge = cfg_edges;
    do @(negedge cfg_clk); while (reg_ack);
    if (cfg_edges - request_edge != 2) fail($sformatf("reg_ack fell at cfg_clk edge %0d after reg_req, expected 2", cfg_edges - request_edge));
    register_accesses++;
    progress();
    port_busy = 0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
    if (address == CONTROL) control_shadow = data;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  // a read that the core must answer at once
  task automatic read_now(logic [7:0] address, output logic [31:0] value);
    reg_read(address, value);
    if (ack_edges < 5 || ack_edges > 6) fail($sformatf("read of %02h acknowledged at cfg_clk edge %0d, expected 5 or 6", address, ack_edges));
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] actual;
    read_now(address, actual);
    if (actual !== value) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, actual, value));
  endtask

  // BIST result of every select value
  // An address below zero accepts any first failing address of the failing SRAM.
  task automatic check_results(int failing, int address, logic [63:0] bits, string what);
    logic [31:0] value;
    for (int m = 0; m < 8; m++) begin
      reg_write(BIST_SELECT, 32'hffff_fff8 | m);
      check_read(BIST_SELECT, m, what);
      if (m == failing && address < 0) begin
        read_now(BIST_RESULT, value);
        if (value[31:10] != 22'h200000) fail($sformatf("%s, SRAM %0d: BIST_RESULT reads %08h", what, m, value));
        $display("SRAM %0d failed first at address %0d", m, value[9:0]);
      end else begin
        check_read(BIST_RESULT, m == failing ? {1'b1, 21'd0, 10'(address)} : 32'd0, $sformatf("%s, SRAM %0d", what, m));
      end
      check_read(BIST_BITS_LOW, m == failing ? bits[31:0] : 32'd0, $sformatf("%s, SRAM %0d", what, m));
      check_read(BIST_BITS_HIGH, m == failing ? bits[63:32] : 32'd0, $sformatf("%s, SRAM %0d", what, m));
    end
  endtask

  task automatic check_bist_zero(string what);
    for (int a = 8'h30; a <= 8'h3f; a++) check_read(8'(a), 0, what);
  endtask

  // one BIST from an idle core
  // The start's acknowledge comes after evt_ready has fallen, and evt_ready stays low until done, so the length
  // of that low stretch is the BIST's own cycle count.
  task automatic run_bist(logic [7:0] waiting_address, logic [31:0] waiting_data, bit refuse_busy, bit figure,
                          output int cycles);
    longint request_cycle;
    longint start_ack;
    longint write_ack;
    logic [31:0] value;
    int events_before;
    int low;

    request_cycle = cycle;
    reg_write(BIST_CONTROL, START);
    start_ack = ack_cycle;
    if (ready_fall < request_cycle || evt_ready) fail("evt_ready did not fall after a taken start");
    events_before = events_accepted;
    read_now(BIST_STATUS, value);
    if (value !== BUSY) fail($sformatf("BIST_STATUS reads %08h after a taken start, expected %08h", value, BUSY));
    if (refuse_busy) begin
      reg_write(BIST_CONTROL, START);
      check_read(BIST_STATUS, BUSY | REFUSED, "start during a BIST");
      $display("start during a BIST refused");
    end

    // a write that a pass reads waits for done
    reg_write(waiting_address, waiting_data);
    write_ack = ack_cycle;
    if (!evt_ready || ready_rise < ready_fall) fail($sformatf("a write to %02h during the BIST was acknowledged before done", waiting_address));
    if (events_accepted != events_before) fail("an event was taken during the BIST");
    low = int'(ready_rise - ready_fall);

    // the fail flags are the caller's
    read_now(BIST_STATUS, value);
    if ((value & (BUSY | DONE | REFUSED)) !== (refuse_busy ? DONE | REFUSED : DONE)) begin
      fail($sformatf("BIST_STATUS reads %08h after evt_ready rose", value));
    end
    read_now(BIST_CYCLES, value);
    cycles = int'(value);
    if (figure) $display("FIGURE bist_cycles %0d", cycles);
    $display("BIST of %0d cycles, evt_ready low for %0d, %0d cycles between the start's and the waiting write's acknowledges",
             cycles, low, write_ack - start_ack);
    if (value[31:16] != 0) fail($sformatf("BIST_CYCLES reads %08h", value));
    if (low != cycles) fail($sformatf("evt_ready was low for %0d cycles, BIST_CYCLES reads %0d", low, cycles));
    if (write_ack - start_ack < cycles - PORT_EARLY || write_ack - start_ack > cycles + PORT_LATE) begin
      fail($sformatf("%0d cycles from the start's acknowledge to the waiting write's, BIST_CYCLES reads %0d", write_ack - start_ack, cycles));
    end
    check_read(waiting_address, waiting_data, "a write that waited for the BIST");
  endtask

  // checked last, so that a run reports its other results first
  task automatic check_idle_cycles(int cycles);
    if (cycles != BIST_CYCLES_IDLE) fail($sformatf("BIST_CYCLES reads %0d with no event in flight, expected %0d", cycles, BIST_CYCLES_IDLE));
  endtask

  // a start that must be refused and leave everything as it was
  task automatic refuse(logic [31:0] data, logic [31:0] status, logic [31:0] cycles, string state);
    bit ready;
    ready = evt_ready;
    reg_write(BIST_CONTROL, data);
    check_read(BIST_STATUS, status | REFUSED, {"start ", state});
    check_read(BIST_CYCLES, cycles, {"start ", state});
    if (ready && !evt_ready) fail({"evt_ready fell after a start ", state});
    $display("start %s refused", state);
  endtask

  // cases
  task automatic load_case(string name);
    logic [15:0] words [WORD_DEPTH];
    int count;
    for (int i = 0; i < COMMAND_DEPTH; i++) commands[i] = 0;
    for (int i = 0; i < WORD_DEPTH; i++) words[i] = 0;
    $readmemh({CASES, name, ".stim.hex"}, commands);
    $readmemh({CASES, name, ".spk.hex"}, words);
    command_count = -1;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      if (commands[i][63:60] == 4'hf) begin
        command_count = i;
        break;
      end
    end
    count = -1;
    for (int i = 0; i < WORD_DEPTH; i++) begin
      if (words[i] == 16'hffff) begin
        count = i;
        break;
      end
    end
    if (command_count <= 0 || count <= 0) fail($sformatf("case %s is missing, empty or has no end", name));
    for (int i = 0; i < count; i++) expect_word(words[i]);
    case_name = name;
    $display("case %s: %0d commands, %0d words", name, command_count, count);
  endtask

  task automatic drain_events();
    wait (queue_head == queue_tail && !evt_valid);
  endtask

  task automatic quiet();
    logic [31:0] value;
    int polls;
    drain_events();
    wait (!end_held && ends_received == ends_accepted);
    polls = 0;
    do begin
      reg_read(STATUS, value);
      polls++;
      if (polls > 400) fail($sformatf("STATUS stays busy (%08h)", value));
    end while ((value & (PASS_BUSY | CLEAR_BUSY)) != 0);
  endtask

  task automatic run_case(string name);
    logic [63:0] command;
    load_case(name);
    for (int i = 0; i < command_count; i++) begin
      command = commands[i];
      case (command[63:60])
        4'h1: begin
          drain_events();
          wait (!end_held || !control_shadow[0]);
          reg_write(command[39:32], command[31:0]);
        end
        4'h2: queue_event(0, command[16], command[14:8], command[6:0]);
        4'h3: queue_event(1, 0, 0, 0);
        4'h4: quiet();
        default: fail($sformatf("command %0d of %s has op %0h", i, name, command[63:60]));
      endcase
    end
    quiet();
    repeat (200) @(posedge clk);
    if (received != expected_count) fail("spike words after the last expected word");
    $display("case %s matched", name);
  endtask

  // resets
  task automatic first_reset();
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (10) @(posedge clk);
    @(posedge cfg_clk);
    #10;
    cfg_rst_n = 1;
    @(negedge cfg_clk);
    rst_n = 1;
    release_cycle = cycle;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    hold_core_reset(cycles);
  endtask

  // asserted a quarter period after the given edge, which is the last edge outside the reset
  task automatic core_reset_after(longint last_edge, int cycles);
    if (cycle >= last_edge) fail($sformatf("a core reset meant for edge %0d came at edge %0d", last_edge, cycle));
    wait (cycle == last_edge);
    hold_core_reset(cycles);
  endtask

  task automatic hold_core_reset(int cycles);
    #(period_ns / 4.0);
    rst_n = 0;
    initialized_seen = 0;
    end_held = 0;
    control_shadow = 0;
    repeat (cycles) @(posedge clk);
    @(negedge cfg_clk);
    rst_n = 1;
    release_cycle = cycle;
  endtask

  task automatic wait_initialized();
    wait (initialized_seen);
    @(negedge clk);
  endtask

  // initialization after a later reset takes exactly as long as after the first one
  task automatic wait_reinitialized(string what);
    wait_initialized();
    if (initialized_cycle - release_cycle != init_latency) begin
      fail($sformatf("evt_ready rose %0d cycles after %s, %0d after the first reset", initialized_cycle - release_cycle,
                     what, init_latency));
    end
    $display("evt_ready rose %0d cycles after %s", initialized_cycle - release_cycle, what);
  endtask

  // every BIST register zero in the first access after a reset and later
  task automatic check_bist_reset(string what);
    logic [31:0] value;
    reg_access(0, BIST_STATUS, 0, value, 1);
    if (value !== 0) fail($sformatf("BIST_STATUS reads %08h in the first access after %s", value, what));
    check_bist_zero({"after ", what});
  endtask

  // runs
  task automatic run_pass();
    int cycles;
    wait_initialized();
    check_bist_zero("before any BIST");
    reg_write(THRESHOLD0, 32'h1122_3344);
    reg_write(CONTROL, 32'h0000_5a00);
    run_bist(THRESHOLD1, 32'h0605_0403, 0, 1, cycles);
    check_read(BIST_STATUS, DONE, "after a fault-free BIST");
    check_results(-1, 0, 0, "after a fault-free BIST");
    check_read(THRESHOLD0, 32'h1122_3344, "configuration kept across a BIST");
    check_read(CONTROL, 32'h0000_5a00, "configuration kept across a BIST");

    // control word and reserved addresses
    check_read(BIST_CONTROL, 0, "BIST_CONTROL");
    for (int a = 8'h37; a <= 8'h3f; a++) check_read(8'(a), 0, "a reserved BIST address");

    // a write without the start bit does nothing
    reg_write(BIST_CONTROL, START & ~32'h1);
    check_read(BIST_STATUS, DONE, "a BIST_CONTROL write with bit 0 clear");
    if (!evt_ready) fail("evt_ready fell after a BIST_CONTROL write with bit 0 clear");

    run_case("windows");
    check_read(BIST_CYCLES, cycles, "after a window");
    check_idle_cycles(cycles);
  endtask

  task automatic run_fault();
    int failing;
    int address;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] bits;
    int cycles;
    if (!$value$plusargs("expect_macro=%d", failing) || !$value$plusargs("expect_address=%d", address) ||
        !$value$plusargs("expect_bits_low=%h", low) || !$value$plusargs("expect_bits_high=%h", high)) begin
      fail("a fault run needs +expect_macro, +expect_address, +expect_bits_low and +expect_bits_high");
    end
    bits = {high, low};
    wait_initialized();
    run_bist(WEIGHT0 + 8'(failing), 32'h1234_5600 | failing, 0, 0, cycles);
    check_read(BIST_STATUS, DONE | FAIL | (32'h100 << failing), "after a BIST with a fault");
    check_results(failing, address, bits, "after a BIST with a fault");
    $display("SRAM %0d failed with bits %016h", failing, bits);

    // A new start clears the results. Every planted fault shows only after the first 1,024 cycles, which
    // leaves time to read them before the run ends in the middle of the BIST.
    reg_write(BIST_SELECT, failing);
    reg_write(BIST_CONTROL, START);
    check_read(BIST_STATUS, BUSY, "a start after a BIST with a fault");
    check_read(BIST_RESULT, 0, "a start after a BIST with a fault");
    check_read(BIST_BITS_LOW, 0, "a start after a BIST with a fault");
    check_read(BIST_BITS_HIGH, 0, "a start after a BIST with a fault");
    if (cycle - ready_fall >= 1024) fail("the results were read too late in the second BIST");
    check_idle_cycles(cycles);
  endtask

  task automatic run_refusals();
    logic [31:0] value;
    int cycles;
    int again;

    // during initialization
    reg_write(BIST_CONTROL, START);
    if (initialized_seen || cycle - release_cycle >= INIT_CYCLES) fail("the start meant for initialization came too late");
    read_now(STATUS, value);
    if (value[0]) fail("initialization ended before the start was performed");
    check_read(BIST_STATUS, REFUSED, "start during initialization");
    check_read(BIST_CYCLES, 0, "start during initialization");
    $display("start during initialization refused");

    // with a wrong key
    wait_initialized();
    refuse(32'hb156_0001, 0, 0, "with key b156");
    refuse(32'h3157_0001, 0, 0, "with key 3157");
    refuse(32'h0000_0001, 0, 0, "without a key");

    // taken, then refused while busy
    run_bist(WEIGHT0 + 8'd17, 32'h89ab_cdef, 1, 0, cycles);

    // with the run enable set
    reg_write(CONTROL, 32'h0000_0001);
    refuse(START, DONE, cycles, "with the run enable set");

    // during a pass, with an event in every tile
    for (int t = 0; t < 128; t++) queue_event(0, 1'(t), 7'(8 * (t / 8) + t % 8), 7'(16 * (t % 8) + t / 16));
    queue_event(1, 0, 0, 0);
    expect_word(WINDOW_END_WORD);
    drain_events();
    wait (!end_held);
    read_now(STATUS, value);
    if ((value & PASS_BUSY) == 0) fail($sformatf("STATUS reads %08h, no pass after a window end", value));
    refuse(START, DONE, cycles, "during a pass");
    read_now(STATUS, value);
    if ((value & PASS_BUSY) == 0) fail("the pass ended before its refused start was checked");

    // during the clear
    // The run enable is cleared by a write that waits for the pass, so it lands as the clear begins.
    reg_write(CONTROL, 32'h0000_0000);
    read_now(STATUS, value);
    if ((value & (PASS_BUSY | CLEAR_BUSY)) != CLEAR_BUSY) fail($sformatf("STATUS reads %08h after a write that waited for the pass", value));
    refuse(START, DONE, cycles, "during the clear");
    read_now(STATUS, value);
    if ((value & (PASS_BUSY | CLEAR_BUSY)) != CLEAR_BUSY) fail("the clear ended before its refused start was checked");
    quiet();

    // with a window end waiting
    queue_event(1, 0, 0, 0);
    drain_events();
    repeat (10) @(posedge clk);
    if (!end_held || evt_ready) fail("the window end did not wait with the run enable clear");
    read_now(STATUS, value);
    if ((value & (PASS_BUSY | CLEAR_BUSY)) != 0) fail($sformatf("STATUS reads %08h with a window end waiting", value));
    refuse(START, DONE, cycles, "with a window end waiting");
    if (!end_held || evt_ready) fail("the waiting window end was taken after a refused start");
    expect_word(WINDOW_END_WORD);
    reg_write(CONTROL, 32'h0000_0001);
    quiet();
    reg_write(CONTROL, 32'h0000_0000);
    check_results(-1, 0, 0, "after refused starts");

    // taken again
    run_bist(WEIGHT0 + 8'd16, 32'h7654_3210, 0, 0, again);
    check_idle_cycles(cycles);
    check_idle_cycles(again);
  endtask

  task automatic run_under_events();
    logic [31:0] value;
    int cycles;
    longint fall;
    longint start_request;
    wait_initialized();

    // a start taken under events at the full rate
    stream_on = 1;
    wait (events_accepted >= 300);
    start_request = cycle;
    fork
      begin
        reg_write(BIST_CONTROL, START);
        read_now(BIST_STATUS, value);
        if (value !== BUSY) fail($sformatf("BIST_STATUS reads %08h under events, expected busy", value));
        fall = ready_fall;
        if (fall < start_request) fail("evt_ready did not fall after a start under events");
        if (last_accept_cycle < fall - 2) fail("no event was taken as the start was taken");
        $display("start taken under events, the last event taken %0d cycles before evt_ready fell", fall - last_accept_cycle);

        // reads during the BIST are answered at once
        check_read(WEIGHT0 + 8'd4, 0, "a read during the BIST");
        read_now(STATUS, value);
        if (value !== INITIALIZED) fail($sformatf("STATUS reads %08h during the BIST", value));
        read_now(BIST_CYCLES, value);
        if (value == 0 || value > 1000) fail($sformatf("BIST_CYCLES reads %0d early in the BIST", value));

        // a CONTROL write waits for done
        reg_write(CONTROL, 32'h0000_a500);
        if (ready_rise < fall) fail("a CONTROL write was acknowledged during the BIST");
      end
      begin
        // events are offered until shortly before done, so that none is binned after it
        wait (cycle >= ready_fall + BIST_CYCLES_IDLE - 200);
        if (evt_ready) fail("evt_ready rose during the BIST");
        stream_on = 0;
      end
    join
    read_now(BIST_CYCLES, value);
    cycles = int'(value);
    if (cycles < BIST_CYCLES_IDLE || cycles > BIST_CYCLES_IDLE + DRAIN_CYCLES) fail($sformatf("BIST_CYCLES reads %0d under events", cycles));
    if (ready_rise - fall - cycles > 1 || ready_rise - fall < cycles) fail($sformatf("evt_ready was low for %0d cycles, BIST_CYCLES reads %0d", ready_rise - fall, cycles));
    check_read(BIST_STATUS, DONE, "after a BIST under events");
    check_read(CONTROL, 32'h0000_a500, "a CONTROL write that waited for the BIST");
    $display("BIST under events took %0d cycles, evt_ready low for %0d", cycles, ready_rise - fall);

    // With a zero threshold every issued position fires, so a tile left occupied from before the start
    // would give spikes in an empty window.
    reg_write(THRESHOLD0, 32'h0);
    reg_write(CONTROL, 32'h0000_0101);
    queue_event(1, 0, 0, 0);
    expect_word(WINDOW_END_WORD);
    quiet();
    reg_write(CONTROL, 32'h0);
    run_case("core_reset_2");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    longint taken;
    wait_initialized();
    reg_write(BIST_CONTROL, START);
    taken = ready_fall;

    // reset in the mask element, while the SRAMs hold neither zeros nor a whole background
    wait (cycle >= taken + 12000);
    read_now(BIST_STATUS, value);
    if (value !== BUSY) fail($sformatf("BIST_STATUS reads %08h in the middle of the BIST", value));
    core_reset(8);

    // the first access after the reset is held and performed
    check_bist_reset("a core reset during a BIST");
    for (int m = 1; m < 6; m++) begin
      reg_write(BIST_SELECT, m);
      check_read(BIST_RESULT, 0, "after a core reset during a BIST");
      check_read(BIST_BITS_LOW, 0, "after a core reset during a BIST");
      check_read(BIST_BITS_HIGH, 0, "after a core reset during a BIST");
    end
    wait_reinitialized("a core reset during a BIST");
    run_case("core_reset_3");
    check_read(BIST_STATUS, 0, "after a window");
    check_read(BIST_CYCLES, 0, "after a window");
  endtask

  // Resets at the end of a BIST, at its start and after done. The SRAM model stops the run on an enable at an edge
  // while rst_n is low, and on an A_BIST_EN change with an enable high at the edge before or after.
  task automatic run_end_reset();
    logic [31:0] value;
    longint request_cycle;
    wait_initialized();

    // in the cycle before A_BIST_EN falls, the cycle after and the next one
    for (int offset = -1; offset <= 1; offset++) begin
      request_cycle = cycle;
      reg_write(BIST_CONTROL, START);
      if (ready_fall < request_cycle) fail("evt_ready did not fall after a taken start");
      core_reset_after(ready_fall + SELECT_FALL + offset, 8);
      $display("core reset after edge %0d of the BIST, A_BIST_EN falls at edge %0d", SELECT_FALL + offset, SELECT_FALL);
      check_bist_reset("a core reset at the end of a BIST");
      wait_reinitialized("a core reset at the end of a BIST");
    end

    // In the cycle after A_BIST_EN rises the start's write is not yet acknowledged, so the reset may catch it and
    // the write is then performed again, during initialization, and refused.
    request_cycle = cycle;
    fork
      reg_write(BIST_CONTROL, START);
    join_none
    wait (ready_fall >= request_cycle);
    core_reset_after(ready_fall + SELECT_RISE, 8);
    $display("core reset after edge %0d of the BIST, A_BIST_EN rises at edge %0d", SELECT_RISE, SELECT_RISE);
    wait (!port_busy);
    read_now(BIST_STATUS, value);
    if (value !== 0 && value !== REFUSED) fail($sformatf("BIST_STATUS reads %08h after a core reset at the start of a BIST", value));
    $display("core reset at the start of a BIST, BIST_STATUS reads %08h", value);
    for (int a = 8'h32; a <= 8'h3f; a++) check_read(8'(a), 0, "after a core reset at the start of a BIST");
    wait_reinitialized("a core reset at the start of a BIST");

    // just after done
    request_cycle = cycle;
    reg_write(BIST_CONTROL, START);
    wait (ready_fall >= request_cycle && ready_rise > ready_fall);
    if (ready_rise - ready_fall != BIST_CYCLES_IDLE) fail($sformatf("evt_ready was low for %0d cycles", ready_rise - ready_fall));
    core_reset_after(ready_rise + 1, 8);
    check_bist_reset("a core reset after a BIST");
    wait_reinitialized("a core reset after a BIST");
    run_case("core_reset_3");
  endtask

  // The block is idle and initialized, with membranes and configuration left by a case, and the core reset lasts
  // about as long as initialization, which must start only at its release.
  task automatic run_idle_reset();
    logic [31:0] value;
    wait_initialized();
    run_case("core_reset_2");
    core_reset(LONG_RESET_CYCLES);
    reg_access(0, STATUS, 0, value, 1);
    if (value !== 0) fail($sformatf("STATUS reads %08h in the first access after a long core reset", value));
    wait_reinitialized("a long core reset");
    check_read(CONTROL, 0, "after a long core reset");
    check_bist_zero("after a long core reset");
    run_case("core_reset_3");
  endtask

  initial begin
    cycle = 0;
    failed = 0;
    last_progress = 0;
    release_cycle = 0;
    initialized_seen = 0;
    initialized_cycle = 0;
    init_latency = -1;
    queue_head = 0;
    queue_tail = 0;
    stream_on = 0;
    offer_from_stream = 0;
    offer_taken = 0;
    events_accepted = 0;
    events_queued = 0;
    ends_accepted = 0;
    end_held = 0;
    last_accept_cycle = -1;
    expected_count = 0;
    received = 0;
    words_compared = 0;
    ends_received = 0;
    spike_pending = 0;
    pending_word = 0;
    ready_percent = 100;
    ready_before = 0;
    ready_fall = -1;
    ready_rise = -1;
    port_busy = 0;
    cfg_edges = 0;
    ack_edges = 0;
    ack_cycle = 0;
    register_accesses = 0;
    control_shadow = 0;
    command_count = 0;
    case_name = "none";
    rst_n = 0;
    cfg_rst_n = 0;
    evt_valid = 0;
    evt_x = 0;
    evt_y = 0;
    evt_pol = 0;
    evt_window_end = 0;
    spk_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    $display("test %s, core clock %0.3f ns", test_name, period_ns);
    first_reset();

    case (test_name)
      "bist_pass": begin
        ready_percent = 70;
        run_pass();
      end
      "fault": run_fault();
      "refusals": run_refusals();
      "under_events": begin
        ready_percent = 80;
        run_under_events();
      end
      "core_reset": begin
        ready_percent = 80;
        run_core_reset();
      end
      "end_reset": begin
        ready_percent = 80;
        run_end_reset();
      end
      "idle_reset": begin
        ready_percent = 80;
        run_idle_reset();
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d words compared, %0d register accesses, %0d events taken, %0d cycles",
             test_name, words_compared, register_accesses, events_accepted, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
