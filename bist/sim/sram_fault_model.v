module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  localparam [3:0] NONE     = 4'd0;
  localparam [3:0] STUCK0   = 4'd1;
  localparam [3:0] STUCK1   = 4'd2;
  localparam [3:0] RISE     = 4'd3;
  localparam [3:0] FALL     = 4'd4;
  localparam [3:0] COUPLING = 4'd5;
  localparam [3:0] ALIAS    = 4'd6;
  localparam [3:0] MASK0    = 4'd7;
  localparam [3:0] MASK1    = 4'd8;

  reg [63:0] memory [0:1023];
  reg [63:0] read_word;

  reg [3:0]  fault_class;
  reg [9:0]  fault_address;
  reg [5:0]  fault_bit;
  reg [9:0]  alias_address;

  // selected port
  wire        port_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        port_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        port_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        port_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  port_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] port_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] port_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // decoder and mask faults
  wire        aliased    = fault_class == ALIAS && port_address == fault_address;
  wire [9:0]  address    = aliased ? alias_address : port_address;
  wire [63:0] fault_cell = 64'd1 << fault_bit;
  wire [63:0] mask       = fault_class == MASK0 ? port_mask & ~fault_cell :
                           fault_class == MASK1 ? port_mask | fault_cell :
                           port_mask;

  // cell faults
  wire [63:0] stored    = memory[address];
  wire [63:0] merged    = (stored & ~mask) | (port_data & mask);
  wire [63:0] at_cell   = address == fault_address ? fault_cell : 64'd0;
  wire [63:0] held_low  = fault_class == STUCK0 ? at_cell :
                          fault_class == RISE ? at_cell & ~stored :
                          64'd0;
  wire [63:0] held_high = fault_class == STUCK1 ? at_cell :
                          fault_class == FALL ? at_cell & stored :
                          64'd0;
  wire [63:0] written   = (merged & ~held_low) | held_high;
  wire [63:0] fetched   = fault_class == STUCK0 ? stored & ~at_cell :
                          fault_class == STUCK1 ? stored | at_cell :
                          stored;
  wire        coupled   = fault_class == COUPLING && |(at_cell & ~stored & merged);

  // word 1023 couples into word 0
  wire [9:0]  neighbour = address + 10'd1;

  // access
  always @(posedge port_clock) begin
    if (port_enable && port_write) begin
      memory[address] <= written;
      if (coupled)
        memory[neighbour] <= memory[neighbour] ^ fault_cell;
      if (port_read)
        read_word <= written;
    end else if (port_enable && port_read) begin
      read_word <= fetched;
    end
  end

  assign A_DOUT = read_word;

  // select rule
  // The macro has no timing arc on A_BIST_EN, so A_BIST_EN may change only with A_MEN and A_BIST_MEN low at the
  // A_CLK edges before and after the change, as the SRAM wrapper's assertion states for the RTL. A check here also
  // holds in netlist and mutant runs, which carry no assertions, and stops the run. A change between two edges is
  // an asynchronous abort, which only a core reset during a BIST makes (A_BIST_EN and A_BIST_MEN reset
  // asynchronously, and initialization then rewrites every word), and is not judged. The check arms once A_BIST_EN
  // has been low at two edges in a row, so that register values from before the first reset are not judged.
`ifndef SYNTHESIS
  reg      select_armed = 1'b0;
  reg      select_low = 1'b0;
  reg      past_bist_en = 1'b0;
  reg      past_men = 1'b0;
  reg      past_bist_men = 1'b0;
  realtime select_changed = 0.0;
  realtime previous_edge = -1.0;

  always @(posedge A_BIST_EN or negedge A_BIST_EN)
    select_changed = $realtime;

  always @(posedge A_CLK) begin
    if (select_armed && A_BIST_EN !== past_bist_en && select_changed == previous_edge &&
        (past_men || past_bist_men || A_MEN || A_BIST_MEN))
      $fatal(1, "sram select rule: A_BIST_EN %b -> %b with A_MEN %b -> %b and A_BIST_MEN %b -> %b in %m",
             past_bist_en, A_BIST_EN, past_men, A_MEN, past_bist_men, A_BIST_MEN);
    previous_edge = $realtime;
    if (select_low && !A_BIST_EN)
      select_armed <= 1'b1;
    select_low <= !A_BIST_EN;
    past_bist_en <= A_BIST_EN;
    past_men <= A_MEN;
    past_bist_men <= A_BIST_MEN;
  end
`endif

  // accesses during a reset
  // The macro has no reset pin, so a bench names the active-low reset to watch by defining SRAM_RESET_N as its
  // hierarchical name (for example +define+SRAM_RESET_N=top_tb.rst_n). Every A_CLK edge with A_MEN or A_BIST_MEN
  // not low while that reset is low is counted, and the run stops at the reset's release, or at its end, if any was.
`ifndef SYNTHESIS
`ifdef SRAM_RESET_N
  integer  reset_accesses = 0;
  realtime reset_first_access = 0.0;

  always @(posedge A_CLK) begin
    if (`SRAM_RESET_N === 1'b0 && (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0)) begin
      if (reset_accesses == 0)
        reset_first_access = $realtime;
      reset_accesses = reset_accesses + 1;
    end
  end

  always @(posedge `SRAM_RESET_N) begin
    if (reset_accesses != 0)
      $fatal(1, "sram reset access: A_MEN or A_BIST_MEN high at %0d A_CLK edges during a reset, the first at %0t, in %m",
             reset_accesses, reset_first_access);
  end

  // An error after $finish leaves the exit status at 0 in Verilator, so this message is what fails a run that ends
  // in reset.
  final begin
    if (reset_accesses != 0)
      $error("sram reset access: A_MEN or A_BIST_MEN high at %0d A_CLK edges during a reset, the first at %0t, in %m",
             reset_accesses, reset_first_access);
  end
`endif
`endif

  // plusarg decoding
  // It is left out when SYNTHESIS is defined because Yosys has no $value$plusargs, and Yosys
  // then reads a fault-free memory.
`ifndef SYNTHESIS
  reg [8*256-1:0] path;
  reg [8*64-1:0]  macro_name;
  reg [8*16-1:0]  class_name;
  reg [8*16-1:0]  text;
  reg [3:0]       class_code;
  integer         address_value;
  integer         bit_value;
  integer         alias_value;

  // decimal plusarg value, -1 when empty or not a number
  function integer decimal;
    input [8*16-1:0] digits;
    integer position;
    integer count;
    reg [7:0] character;
    begin
      decimal = 0;
      count = 0;
      for (position = 15; position >= 0; position = position - 1) begin
        character = digits[8*position +: 8];
        if (character != 8'd0) begin
          count = count + 1;
          if (character < "0" || character > "9" || decimal < 0)
            decimal = -1;
          else if (decimal < 100000)
            decimal = decimal * 10 + {24'd0, character} - 48;
        end
      end
      if (count == 0)
        decimal = -1;
    end
  endfunction

  // name found anywhere in the instance path
  function contains;
    input [8*256-1:0] haystack;
    input [8*64-1:0]  needle;
    integer length;
    integer start;
    integer index;
    reg same;
    begin
      length = 0;
      for (index = 0; index < 64; index = index + 1)
        if (needle[8*index +: 8] != 8'd0)
          length = index + 1;
      contains = 1'b0;
      for (start = 0; start + length <= 256; start = start + 1) begin
        same = 1'b1;
        for (index = 0; index < length; index = index + 1)
          if (haystack[8*(start+index) +: 8] != needle[8*index +: 8])
            same = 1'b0;
        if (same)
          contains = 1'b1;
      end
    end
  endfunction
`endif

  // fault selection
  // Every instance checks the plusargs, so a mistyped fault stops the run even when the
  // macro name matches nothing.
  initial begin
    fault_class = NONE;
    fault_address = 10'd0;
    fault_bit = 6'd0;
    alias_address = 10'd0;
`ifndef SYNTHESIS
    $sformat(path, "%m");
    macro_name = 0;
    if ($value$plusargs("sram_macro=%s", macro_name)) begin
      if (macro_name == 0)
        $fatal(1, "sram fault: +sram_macro needs part of an instance path");

      class_name = 0;
      if (!$value$plusargs("sram_fault=%s", class_name))
        $fatal(1, "sram fault: +sram_macro=%0s needs +sram_fault", macro_name);
      case (class_name)
        "stuck0":   class_code = STUCK0;
        "stuck1":   class_code = STUCK1;
        "rise":     class_code = RISE;
        "fall":     class_code = FALL;
        "coupling": class_code = COUPLING;
        "alias":    class_code = ALIAS;
        "mask0":    class_code = MASK0;
        "mask1":    class_code = MASK1;
        default:
          $fatal(1, "sram fault: +sram_fault=%0s is not one of stuck0, stuck1, rise, fall, coupling, alias, mask0, mask1",
                 class_name);
      endcase

      text = 0;
      if (!$value$plusargs("sram_address=%s", text))
        $fatal(1, "sram fault: +sram_address is missing");
      address_value = decimal(text);
      if (address_value < 0 || address_value > 1023)
        $fatal(1, "sram fault: +sram_address=%0s is not a number from 0 to 1023", text);

      text = 0;
      if (!$value$plusargs("sram_bit=%s", text))
        $fatal(1, "sram fault: +sram_bit is missing");
      bit_value = decimal(text);
      if (bit_value < 0 || bit_value > 63)
        $fatal(1, "sram fault: +sram_bit=%0s is not a number from 0 to 63", text);

      alias_value = 0;
      if (class_code == ALIAS) begin
        text = 0;
        if (!$value$plusargs("sram_alias=%s", text))
          $fatal(1, "sram fault: +sram_alias is missing");
        alias_value = decimal(text);
        if (alias_value < 0 || alias_value > 1023)
          $fatal(1, "sram fault: +sram_alias=%0s is not a number from 0 to 1023", text);
      end

      if (contains(path, macro_name)) begin
        fault_class = class_code;
        fault_address = address_value[9:0];
        fault_bit = bit_value[5:0];
        alias_address = alias_value[9:0];
        $display("sram fault: %0s at %0d bit %0d in %0s", class_name, address_value, bit_value, path);
      end
    end
`endif
  end

endmodule
