module sce_bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        register_write,
  input  logic [3:0]  register_word,
  input  logic [31:0] register_data,
  output logic [31:0] register_read_data,
  input  logic        run_enable,
  input  logic        initialized,
  input  logic        pass_busy,
  input  logic        clear_busy,
  input  logic        window_end_waiting,
  input  logic        evt_ready,
  input  logic        held_valid,
  input  logic        binning_idle,
  output logic        busy,
  output logic        bitmap_reset,
  output logic [18:0] command,
  input  logic [5:0]  fail,
  input  logic [59:0] fail_address,
  input  logic [383:0] fail_bits
);

  localparam logic [15:0] StartKey = 16'hB157;
  localparam logic [3:0]  LastElement = 4'd12;

  logic        start_request;
  logic        start;
  logic        done;
  logic        refused;
  logic        draining;
  logic        running;
  logic [2:0]  tail;
  logic [15:0] cycles;
  // cycles[7:0] is 8'hFF: the carry into the upper byte, registered so that the count's carry chain is eight bits
  // long (run r24: the 16-bit chain missed setup by 1.65 ns after routing)
  logic cycles_low_full;
  logic [2:0]  report_select;
  logic        report_fail;
  logic [9:0]  report_address;
  logic [63:0] report_bits;
  logic        drained;
  logic        control_clk;
  logic        walk_clk;
  logic        select_clk;

  logic [3:0]  element;
  logic [1:0]  operation;
  logic [9:0]  address;
  logic [2:0]  kind;
  logic        checkerboard;
  logic        descending;
  logic        last_operation;
  logic        last_address;
  logic        operation_write;
  logic        invert_even;
  logic        invert_odd;
  logic        mask_even;
  logic        mask_odd;
  logic [3:0]  next_element;
  logic [2:0]  next_kind;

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

  // start request
  assign start_request = register_write && register_word == 4'h0 && register_data[0];
  assign start = start_request && register_data[31:16] == StartKey && !busy && !run_enable && initialized
                 && !pass_busy && !clear_busy && !window_end_waiting;

  // The input register and the binning pipeline are empty and no new event can be taken, so no count bank is
  // enabled in this cycle or the next.
  assign drained = !evt_ready && !held_valid && binning_idle;

  // element sequence
  // Elements 0 to 5 are March C- on the checkerboard, 6 the mask element and 7 to 12 March C- on zeros.
  function automatic logic [2:0] kind_of(input logic [3:0] number);
    if (number < 4'd6) begin
      return number[2:0];
    end else if (number == 4'd6) begin
      return 3'd6;
    end else begin
      return 3'(number - 4'd7);
    end
  endfunction

  assign last_address = descending ? address == 10'd0 : address == 10'd1023;
  assign next_element = element + 4'd1;
  assign next_kind = kind_of(next_element);

  always_comb begin
    operation_write = 1'b0;
    invert_even = 1'b0;
    mask_even = 1'b1;
    mask_odd = 1'b1;
    last_operation = 1'b1;
    case (kind)
      3'd0: begin
        operation_write = 1'b1;
      end
      3'd1, 3'd3: begin
        operation_write = operation[0];
        invert_even = operation[0];
        last_operation = operation[0];
      end
      3'd2, 3'd4: begin
        operation_write = operation[0];
        invert_even = !operation[0];
        last_operation = operation[0];
      end
      3'd6: begin
        operation_write = !operation[0];
        invert_even = operation != 2'd2;
        mask_even = operation == 2'd0;
        mask_odd = operation == 2'd2;
        last_operation = operation == 2'd3;
      end
      default: ;
    endcase
    invert_odd = kind == 3'd6 ? operation != 2'd1 : invert_even;
  end

  // clock gates
  sce_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start_request || busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sce_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (running || (draining && drained)),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  sce_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (register_write && register_word == 4'h3),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // state
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      draining <= 1'b0;
      running <= 1'b0;
      tail <= 3'd0;
      cycles <= 16'd0;
      cycles_low_full <= 1'b0;
      bitmap_reset <= 1'b0;
      results_clear <= 1'b0;
      command_select <= 1'b0;
      command_access <= 1'b0;
    end else begin
      if (start_request) begin
        refused <= !start;
      end
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        draining <= 1'b1;
        cycles <= 16'd0;
        cycles_low_full <= 1'b0;
      end else if (busy) begin
        cycles[7:0] <= cycles[7:0] + 8'd1;
        cycles_low_full <= cycles[7:0] == 8'hFE;
        if (cycles_low_full) begin
          cycles[15:8] <= cycles[15:8] + 8'd1;
        end
      end
      results_clear <= start;

      // entry, once the core is drained
      bitmap_reset <= draining && drained;
      if (draining && drained) begin
        draining <= 1'b0;
        running <= 1'b1;
        command_select <= 1'b1;
      end

      // accesses
      command_access <= running;
      if (running && last_operation && last_address && element == LastElement) begin
        running <= 1'b0;
        tail <= 3'd1;
      end

      // exit, after the last compare
      if (tail != 3'd0) begin
        tail <= tail + 3'd1;
      end
      if (tail == 3'd2) begin
        command_select <= 1'b0;
      end
      if (tail == 3'd4) begin
        tail <= 3'd0;
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // address walk
  // The element's kind, background and direction are registers, loaded as the element changes, so the next
  // address does not wait for the element's decode (run r22 missed setup by 1.16 ns on that path).
  always_ff @(posedge walk_clk) begin
    if (!running) begin
      element <= 4'd0;
      kind <= 3'd0;
      checkerboard <= 1'b1;
      descending <= 1'b0;
      operation <= 2'd0;
      address <= 10'd0;
    end else if (!last_operation) begin
      operation <= operation + 2'd1;
    end else begin
      operation <= 2'd0;
      if (last_address) begin
        element <= next_element;
        kind <= next_kind;
        checkerboard <= next_element <= 4'd6;
        descending <= next_kind == 3'd3 || next_kind == 3'd4;
        address <= next_kind == 3'd3 || next_kind == 3'd4 ? 10'd1023 : 10'd0;
      end else begin
        address <= descending ? address - 10'd1 : address + 10'd1;
      end
    end

    command_write <= operation_write;
    command_address <= address;
    command_invert_even <= invert_even;
    command_invert_odd <= invert_odd;
    command_checkerboard <= checkerboard;
    command_mask_even <= mask_even;
    command_mask_odd <= mask_odd;
  end

  assign command = {command_select, command_access, command_write, command_address, command_invert_even,
                    command_invert_odd, command_checkerboard, command_mask_even, command_mask_odd, results_clear};

  // report select
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_select <= 3'd0;
    end else begin
      report_select <= register_data[2:0];
    end
  end

  // read data
  always_comb begin
    report_fail = 1'b0;
    report_address = 10'd0;
    report_bits = 64'd0;
    for (int m = 0; m < 6; m++) begin
      if (report_select == 3'(m)) begin
        report_fail = fail[m];
        report_address = fail_address[10*m +: 10];
        report_bits = fail_bits[64*m +: 64];
      end
    end
  end

  always_comb begin
    case (register_word)
      4'h1: register_read_data = {18'd0, fail, 4'd0, refused, |fail, done, busy};
      4'h2: register_read_data = {16'd0, cycles};
      4'h3: register_read_data = {29'd0, report_select};
      4'h4: register_read_data = {report_fail, 21'd0, report_address};
      4'h5: register_read_data = report_bits[31:0];
      4'h6: register_read_data = report_bits[63:32];
      default: register_read_data = 32'd0;
    endcase
  end

endmodule
