module sram_fault_model_tb;

  localparam integer WORDS = 1024;

  localparam [2:0] IDLE          = 3'd0;
  localparam [2:0] READ          = 3'd1;
  localparam [2:0] WRITE         = 3'd2;
  localparam [2:0] WRITE_THROUGH = 3'd3;
  localparam [2:0] NO_ACCESS     = 3'd4;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  // next values, set at the falling edge
  reg        next_bist_en = 1'b0;
  reg        next_bist_clock = 1'b1;
  reg        next_men = 1'b0;
  reg        next_wen = 1'b0;
  reg        next_ren = 1'b0;
  reg [9:0]  next_addr = 10'd0;
  reg [63:0] next_din = 64'd0;
  reg [63:0] next_bm = 64'd0;
  reg        next_bist_men = 1'b0;
  reg        next_bist_wen = 1'b0;
  reg        next_bist_ren = 1'b0;
  reg [9:0]  next_bist_addr = 10'd0;
  reg [63:0] next_bist_din = 64'd0;
  reg [63:0] next_bist_bm = 64'd0;
  reg        next_read = 1'b0;
  reg [2:0]  next_kind = IDLE;

  // input registers
  // The macro inputs come from flops on the rising edge, as in the design, so that both models
  // see the scheduler's usual order of clock and nonblocking updates.
  reg        bist_en = 1'b0;
  reg        bist_clock = 1'b1;
  reg        men = 1'b0;
  reg        wen = 1'b0;
  reg        ren = 1'b0;
  reg [9:0]  addr = 10'd0;
  reg [63:0] din = 64'd0;
  reg [63:0] bm = 64'd0;
  reg        bist_men = 1'b0;
  reg        bist_wen = 1'b0;
  reg        bist_ren = 1'b0;
  reg [9:0]  bist_addr = 10'd0;
  reg [63:0] bist_din = 64'd0;
  reg [63:0] bist_bm = 64'd0;
  reg        read_issued = 1'b0;
  reg [2:0]  issued_kind = IDLE;

  // reset that the project model watches when it is built with SRAM_RESET_N
  reg        reset_n = 1'b1;

  always @(posedge clk) begin
    bist_en     <= next_bist_en;
    bist_clock  <= next_bist_clock;
    men         <= next_men;
    wen         <= next_wen;
    ren         <= next_ren;
    addr        <= next_addr;
    din         <= next_din;
    bm          <= next_bm;
    bist_men    <= next_bist_men;
    bist_wen    <= next_bist_wen;
    bist_ren    <= next_bist_ren;
    bist_addr   <= next_bist_addr;
    bist_din    <= next_bist_din;
    bist_bm     <= next_bist_bm;
    read_issued <= next_read;
    issued_kind <= next_kind;
  end

  // bist clock gate
  // The gate also closes for random cycles of a BIST phase, where a model that takes A_CLK
  // would then write or read.
  reg gate_open = 1'b0;
  always_latch begin
    if (!clk)
      gate_open = bist_en & bist_clock;
  end
  wire bist_clk = clk & gate_open;

  wire [63:0] project_dout;
  wire [63:0] kit_dout;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_project (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (project_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (10)
  ) u_kit (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (kit_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // random source
  // A local xorshift generator gives the same sequence for a seed in Verilator and Icarus.
  reg [63:0] state;

  function logic [63:0] random64();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function logic [31:0] below(input logic [31:0] limit);
    logic [63:0] value;
    value = random64();
    return value[63:32] % limit;
  endfunction

  // a quarter of the accesses go to words 0 to 15, so that reads often follow writes
  function logic [9:0] random_address();
    if (below(4) == 0)
      return 10'(below(16));
    return 10'(below(WORDS));
  endfunction

  function logic [63:0] random_mask();
    logic [63:0] bytes;
    logic [63:0] mask;
    case (below(8))
      0, 1: mask = {64{1'b1}};
      2: mask = 64'd0;
      3: begin
        bytes = random64();
        for (int index = 0; index < 8; index++)
          mask[8*index +: 8] = {8{bytes[index]}};
      end
      4: mask = 64'd1 << below(64);
      default: mask = random64();
    endcase
    return mask;
  endfunction

  function logic [2:0] random_kind();
    logic [31:0] draw;
    draw = below(16);
    if (draw < 5)
      return READ;
    if (draw < 9)
      return WRITE;
    if (draw < 11)
      return WRITE_THROUGH;
    if (draw < 12)
      return NO_ACCESS;
    return IDLE;
  endfunction

  integer reads = 0;
  integer writes = 0;
  integer write_throughs = 0;
  integer idles = 0;
  integer bist_cycles = 0;
  integer skipped = 0;
  integer switches = 0;

  // One operation on the selected port and junk on the other one. The other port's enable
  // stays low when quiet is set, which A_BIST_EN needs on both sides of a change.
  task issue(input logic [2:0] kind, input logic quiet);
    logic        enable;
    logic        write;
    logic        read;
    logic [9:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] junk;
    address = random_address();
    data = random64();
    mask = random_mask();
    junk = random64();
    next_bist_clock = !next_bist_en || below(8) != 0;
    case (kind)
      READ:          {enable, write, read} = 3'b101;
      WRITE:         {enable, write, read} = 3'b110;
      WRITE_THROUGH: {enable, write, read} = 3'b111;
      NO_ACCESS:     {enable, write, read} = 3'b100;
      default:       {enable, write, read} = {1'b0, junk[1:0]};
    endcase

    if (next_bist_en) begin
      next_bist_men  = enable;
      next_bist_wen  = write;
      next_bist_ren  = read;
      next_bist_addr = address;
      next_bist_din  = data;
      next_bist_bm   = mask;
      next_men       = quiet ? 1'b0 : junk[2];
      next_wen       = junk[3];
      next_ren       = junk[4];
      next_addr      = junk[14:5];
      next_din       = random64();
      next_bm        = random64();
      bist_cycles    = bist_cycles + 1;
      if (!next_bist_clock)
        skipped = skipped + 1;
    end else begin
      next_men       = enable;
      next_wen       = write;
      next_ren       = read;
      next_addr      = address;
      next_din       = data;
      next_bm        = mask;
      next_bist_men  = quiet ? 1'b0 : junk[2];
      next_bist_wen  = junk[3];
      next_bist_ren  = junk[4];
      next_bist_addr = junk[14:5];
      next_bist_din  = random64();
      next_bist_bm   = random64();
    end
    next_read = enable & read & next_bist_clock;
    next_kind = kind;

    case (kind)
      READ:          reads = reads + 1;
      WRITE:         writes = writes + 1;
      WRITE_THROUGH: write_throughs = write_throughs + 1;
      default:       idles = idles + 1;
    endcase
  endtask

  // comparison
  reg        armed = 1'b0;
  integer    edges = 0;
  reg [2:0]  sampled_kind = IDLE;
  reg [9:0]  sampled_address = 10'd0;
  reg        sampled_port = 1'b0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (read_issued)
      armed <= 1'b1;
    sampled_kind    <= issued_kind;
    sampled_address <= bist_en ? bist_addr : addr;
    sampled_port    <= bist_en;
  end

  always @(negedge clk) begin
    if (armed && project_dout !== kit_dout) begin
      $display("MISMATCH clock cycle %0d: project %h kit %h differ in %h", edges, project_dout, kit_dout,
               project_dout ^ kit_dout);
      $display("MISMATCH after %0s on the %0s port at address %0d",
               sampled_kind == READ ? "read" : sampled_kind == WRITE ? "write" :
               sampled_kind == WRITE_THROUGH ? "write-through" : "no access",
               sampled_port ? "bist" : "functional", sampled_address);
      $fatal(1, "A_DOUT differs between the project model and the kit model");
    end
  end

  // sequence
  integer seed;
  integer cycles;
  integer cycle = 0;
  integer phase;
  logic   violate;
  logic   reset_quiet;
  logic   reset_access;
  logic   reset_bist_access;
  logic   reset_open;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    violate = $test$plusargs("select_violation");
    reset_quiet = $test$plusargs("reset_quiet");
    reset_access = $test$plusargs("reset_access");
    reset_bist_access = $test$plusargs("reset_bist_access");
    reset_open = $test$plusargs("reset_open");
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    $display("seed %0d, %0d cycles", seed, cycles);

    // fill both memories
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      next_men  = 1'b1;
      next_wen  = 1'b1;
      next_ren  = 1'b0;
      next_addr = 10'(word);
      next_din  = random64();
      next_bm   = {64{1'b1}};
    end
    @(negedge clk);
    next_men = 1'b0;
    next_wen = 1'b0;

    // a reset of 16 cycles with both enables low, or with one functional read or one A_BIST_MEN pulse in it, and
    // with +reset_open never released
    if (reset_quiet || reset_access || reset_bist_access) begin
      @(negedge clk);
      reset_n = 1'b0;
      for (int step = 0; step < 16; step++) begin
        @(negedge clk);
        issue(step == 8 && reset_access ? READ : IDLE, 1'b1);
        if (step == 8 && reset_bist_access)
          next_bist_men = 1'b1;
      end
      @(negedge clk);
      issue(IDLE, 1'b1);
      repeat (2)
        @(negedge clk);
      reset_n = !reset_open;
    end

    // random traffic with port changes
    while (cycle < cycles) begin
      phase = below(4) == 0 ? 1 + below(8) : 1 + below(3000);
      for (int step = 0; step < phase && cycle < cycles; step++) begin
        @(negedge clk);
        issue(random_kind(), 1'b0);
        cycle = cycle + 1;
      end

      // A_BIST_EN changes with both enables low at the edges before and after
      if (cycle < cycles) begin
        @(negedge clk);
        issue(IDLE, 1'b1);
        @(negedge clk);
        next_bist_en = ~next_bist_en;
        // +select_violation: the first change comes with a read on the newly selected port
        issue(violate && switches == 0 ? READ : IDLE, 1'b1);
        @(negedge clk);
        issue(IDLE, 1'b1);
        cycle = cycle + 3;
        switches = switches + 1;
      end
    end

    @(negedge clk);
    issue(IDLE, 1'b0);
    repeat (3)
      @(negedge clk);
    $display("mix: %0d reads, %0d writes, %0d write-throughs, %0d idle, %0d on the bist port (%0d without its clock), %0d port changes",
             reads, writes, write_throughs, idles, bist_cycles, skipped, switches);
    $display("EQUAL %0d cycles", cycle);
    $finish;
  end

endmodule
