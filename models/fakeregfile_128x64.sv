// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 1R1W macro
// ============================================================================

// Read data is registered on rclk and holds while ren_in is low. A read and a
// write of one address on the same edge return the old word, as the macro does.
// A stuck bit can be planted for BIST tests:
//   +sram_fault_inst=<instance path suffix> +sram_fault_addr=N +sram_fault_bit=N
//   +sram_fault_value=0|1

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // fault injection
  logic        fault_enable;
  int          fault_address;
  int          fault_bit;
  int          fault_value;
  string       fault_wanted;
  string       own_name;

  function automatic string strip_name(input string name);
    string result;
    result = "";
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "/") begin
        result = {result, "."};
      end else if (name[index] != "\\" && name[index] != " ") begin
        result = {result, name.substr(index, index)};
      end
    end
    return result;
  endfunction

  // The strings live at module scope, because Verilator names an unnamed
  // block's scope into %m and the instance path would never match.
  initial begin
    fault_enable  = 1'b0;
    fault_address = 0;
    fault_bit     = 0;
    fault_value   = 0;
    if ($value$plusargs("sram_fault_inst=%s", fault_wanted)) begin
      own_name = strip_name($sformatf("%m"));
      if (own_name.len() >= fault_wanted.len() &&
          own_name.substr(own_name.len() - fault_wanted.len(), own_name.len() - 1) == fault_wanted) begin
        fault_enable = 1'b1;
        void'($value$plusargs("sram_fault_addr=%d", fault_address));
        void'($value$plusargs("sram_fault_bit=%d", fault_bit));
        void'($value$plusargs("sram_fault_value=%d", fault_value));
      end
    end
  end

  // read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_enable && raddr_in == fault_address[6:0]) begin
        rdata_out[fault_bit] <= fault_value[0];
      end
    end
  end

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
