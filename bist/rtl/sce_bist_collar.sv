module sce_bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [18:0] command,
  input  logic [63:0] read_data,
  output logic        selected,
  output logic        bist_clk,
  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        bist_write_enable,
  output logic        bist_read_enable,
  output logic [9:0]  bist_address,
  output logic [63:0] bist_write_data,
  output logic [63:0] bist_write_mask,
  output logic        fail,
  output logic [9:0]  fail_address,
  output logic [63:0] fail_bits
);

  logic        command_select;
  logic        command_access;
  logic        command_write;
  logic [9:0]  command_address;
  logic        command_invert_even;
  logic        command_invert_odd;
  logic        command_checkerboard;
  logic        command_mask_even;
  logic        command_mask_odd;
  logic        results_clear;

  logic        access;
  logic        write;
  logic        data_even;
  logic        data_odd;
  logic        mask_even;
  logic        mask_odd;
  logic [1:0]  check;
  logic [1:0]  expected_even;
  logic [1:0]  expected_odd;
  logic [9:0]  check_address [2];
  logic [63:0] mismatch;
  logic        capture;
  logic        command_clk;
  logic        result_clk;

  assign {command_select, command_access, command_write, command_address, command_invert_even, command_invert_odd,
          command_checkerboard, command_mask_even, command_mask_odd, results_clear} = command;

  // port select and enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      access <= 1'b0;
      check <= 2'd0;
    end else begin
      selected <= command_select;
      access <= command_access;
      check <= {check[0], access & ~write};
    end
  end

  // Scan shift must never open the BIST port, so scan_en holds both selects low and stops the BIST clock.
  assign bist_enable = selected & ~scan_en;
  assign bist_memory_enable = access & ~scan_en;

  sce_clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (selected & ~scan_en),
    .test_enable (1'b0),
    .gated_clk   (bist_clk)
  );

  // access registers
  sce_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_select | selected),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write <= command_write;
    bist_address <= command_address;
    data_even <= command_invert_even ^ (command_checkerboard & ~command_address[0]);
    data_odd <= command_invert_odd ^ (command_checkerboard & command_address[0]);
    mask_even <= command_mask_even;
    mask_odd <= command_mask_odd;
    expected_even <= {expected_even[0], data_even};
    expected_odd <= {expected_odd[0], data_odd};
    check_address[0] <= bist_address;
    check_address[1] <= check_address[0];
  end

  assign bist_write_enable = write;
  assign bist_read_enable = ~write;
  assign bist_write_data = {32{data_odd, data_even}};
  assign bist_write_mask = {32{mask_odd, mask_even}};

  // compare
  // A read's word is in the wrapper's read register two cycles after its access.
  assign mismatch = read_data ^ {32{expected_odd[1], expected_even[1]}};
  assign capture = check[1] & ~fail & |mismatch;

  sce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (results_clear | capture),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_address <= 10'd0;
      fail_bits <= 64'd0;
    end else if (results_clear) begin
      fail <= 1'b0;
      fail_address <= 10'd0;
      fail_bits <= 64'd0;
    end else begin
      fail <= 1'b1;
      fail_address <= check_address[1];
      fail_bits <= mismatch;
    end
  end

endmodule
