`timescale 1ns/1ps

module sram_reset_tb;

  localparam real CLK_PERIOD = 9.708;
  localparam real CFG_PERIOD = 40.0;
  localparam real EDGE_OFFSET = 1.3;
  localparam int MACROS = 6;
  localparam int WORDS = 1024;
  localparam int RESET_CYCLES = 1030;
  localparam int SYNC_CYCLES = 2;
  localparam int IDLE_CYCLES = 50;
  localparam int READY_LIMIT = 1200;

  // clk edge after the release of rst_n that sets evt_ready, measured on release 1.1 before the repair
  localparam int READY_CYCLES = 1027;

  typedef enum {SETUP, IDLE, HELD, SYNC, INIT, DONE} phase_t;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  phase_t phase = SETUP;

  logic evt_ready;
  logic spk_valid;
  logic [5:0] spk_x;
  logic [5:0] spk_y;
  logic [2:0] spk_ch;
  logic spk_window_end;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  string names [MACROS];
  int held [MACROS];
  int synchronizing [MACROS];
  int writes [MACROS];
  int stray [MACROS];
  int idle [MACROS];
  int ready_cycle;
  int failures;

  // functional mode, inputs idle
  antlia_sce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .evt_valid      (1'b0),
    .evt_ready      (evt_ready),
    .evt_x          (7'd0),
    .evt_y          (7'd0),
    .evt_pol        (1'b0),
    .evt_window_end (1'b0),
    .spk_valid      (spk_valid),
    .spk_ready      (1'b1),
    .spk_x          (spk_x),
    .spk_y          (spk_y),
    .spk_ch         (spk_ch),
    .spk_window_end (spk_window_end),
    .reg_req        (1'b0),
    .reg_ack        (reg_ack),
    .reg_we         (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // macro pins, {A_CLK, A_MEN, A_WEN, A_REN, A_ADDR}
  // A flat netlist names each macro by its escaped RTL path. An escaped name ends only at white space, so
  // SRAM_PINS keeps a space in front of every dot.
  `define SRAM_PINS(macro) {macro .A_CLK, macro .A_MEN, macro .A_WEN, macro .A_REN, macro .A_ADDR}

  wire [13:0] pins [MACROS];

`ifdef FLAT_NETLIST
  assign pins[0] = `SRAM_PINS(dut.\u_count_bank0.u_macro );
  assign pins[1] = `SRAM_PINS(dut.\u_count_bank1.u_macro );
  assign pins[2] = `SRAM_PINS(dut.\u_membrane_bank0.u_macro );
  assign pins[3] = `SRAM_PINS(dut.\u_membrane_bank1.u_macro );
  assign pins[4] = `SRAM_PINS(dut.\u_membrane_bank2.u_macro );
  assign pins[5] = `SRAM_PINS(dut.\u_membrane_bank3.u_macro );
`else
  assign pins[0] = `SRAM_PINS(dut.u_count_bank0.u_macro);
  assign pins[1] = `SRAM_PINS(dut.u_count_bank1.u_macro);
  assign pins[2] = `SRAM_PINS(dut.u_membrane_bank0.u_macro);
  assign pins[3] = `SRAM_PINS(dut.u_membrane_bank1.u_macro);
  assign pins[4] = `SRAM_PINS(dut.u_membrane_bank2.u_macro);
  assign pins[5] = `SRAM_PINS(dut.u_membrane_bank3.u_macro);
`endif

  // asynchronous clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #7.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // accesses at each rising A_CLK edge
  // An unknown A_MEN counts as an access. The phase changes only between clock edges.
  for (genvar m = 0; m < MACROS; m++) begin : watch
    wire       clock = pins[m][13];
    wire       enable = pins[m][12];
    wire       write = pins[m][11];
    wire       read = pins[m][10];
    wire [9:0] address = pins[m][9:0];

    always @(posedge clock) begin
      if (enable !== 1'b0) begin
        case (phase)
          IDLE, DONE: idle[m]++;
          HELD: held[m]++;
          SYNC: synchronizing[m]++;
          INIT: begin
            if (write === 1'b1 && read === 1'b0 && writes[m] < WORDS && address === 10'(writes[m])) begin
              writes[m]++;
            end else begin
              stray[m]++;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // release of rst_n off both edges, then clk edges until evt_ready is set
  task automatic release_reset(input bit counting, output int cycles);
    @(negedge clk);
    #EDGE_OFFSET;
    rst_n = 1'b1;
    if (counting) begin
      phase = SYNC;
    end
    cycles = -1;
    for (int cycle = 1; cycle <= READY_LIMIT; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      if (counting && cycle == SYNC_CYCLES) begin
        phase = INIT;
      end
      if (evt_ready === 1'b1) begin
        cycles = cycle;
        break;
      end
    end
  endtask

  task automatic report;
    int total_held;
    int total_synchronizing;
    int total_idle;

    total_held = 0;
    total_synchronizing = 0;
    total_idle = 0;
    for (int m = 0; m < MACROS; m++) begin
      total_held += held[m];
      total_synchronizing += synchronizing[m];
      total_idle += idle[m];
      if (held[m] + synchronizing[m] > 0) begin
        $display("FAIL %-16s %0d accesses in %0d cycles with rst_n low, %0d in the %0d cycles after its release",
                 names[m], held[m], RESET_CYCLES, synchronizing[m], SYNC_CYCLES);
        failures++;
      end else begin
        $display("PASS %-16s no access in %0d cycles with rst_n low or in the %0d cycles after its release", names[m],
                 RESET_CYCLES, SYNC_CYCLES);
      end
    end

    for (int m = 0; m < MACROS; m++) begin
      if (writes[m] == WORDS && stray[m] == 0) begin
        $display("PASS %-16s initialization wrote words 0 to %0d in order", names[m], WORDS - 1);
      end else begin
        $display("FAIL %-16s %0d of %0d initialization writes in order, %0d other accesses before evt_ready", names[m],
                 writes[m], WORDS, stray[m]);
        failures++;
      end
    end

    if (total_idle > 0) begin
      $display("FAIL %0d accesses while idle, in %0d cycles before the reset and %0d after initialization", total_idle,
               IDLE_CYCLES, IDLE_CYCLES);
      failures++;
    end else begin
      $display("PASS no access while idle, in %0d cycles before the reset and %0d after initialization", IDLE_CYCLES,
               IDLE_CYCLES);
    end

    if (ready_cycle == READY_CYCLES) begin
      $display("PASS evt_ready set at clk edge %0d after the release of rst_n, as before the repair", ready_cycle);
    end else if (ready_cycle < 0) begin
      $display("FAIL evt_ready not set within %0d clk edges after the release of rst_n", READY_LIMIT);
      failures++;
    end else begin
      $display("FAIL evt_ready set at clk edge %0d after the release of rst_n, %0d before the repair", ready_cycle,
               READY_CYCLES);
      failures++;
    end

    $display("sram reset check: %0d failures, %0d SRAM accesses with rst_n low and %0d in the %0d cycles after",
             failures, total_held, total_synchronizing, SYNC_CYCLES);
  endtask

  initial begin
    names = '{"u_count_bank0", "u_count_bank1", "u_membrane_bank0", "u_membrane_bank1", "u_membrane_bank2",
              "u_membrane_bank3"};
    for (int m = 0; m < MACROS; m++) begin
      held[m] = 0;
      synchronizing[m] = 0;
      writes[m] = 0;
      stray[m] = 0;
      idle[m] = 0;
    end
    failures = 0;

    // power-on reset and initialization
    #163.1;
    cfg_rst_n = 1'b1;
    release_reset(1'b0, ready_cycle);
    if (ready_cycle < 0) begin
      $display("FAIL evt_ready not set within %0d clk edges after the power-on reset", READY_LIMIT);
      failures++;
    end

    // idle and initialized
    phase = IDLE;
    repeat (IDLE_CYCLES) @(negedge clk);

    // core reset with clk running
    #EDGE_OFFSET;
    rst_n = 1'b0;
    phase = HELD;
    repeat (RESET_CYCLES) @(posedge clk);
    release_reset(1'b1, ready_cycle);

    // idle again
    phase = DONE;
    repeat (IDLE_CYCLES) @(negedge clk);

    report();
    $finish;
  end

endmodule
