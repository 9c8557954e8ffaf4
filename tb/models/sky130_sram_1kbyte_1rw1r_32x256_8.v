// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.v : behavioural model, 256 x 32 two-port SRAM
// ============================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 8;
  parameter RAM_DEPTH  = 1 << ADDR_WIDTH;

`ifdef USE_POWER_PINS
  inout                       vccd1;
  inout                       vssd1;
`endif
  input                       clk0;
  input                       csb0;
  input                       web0;
  input      [NUM_WMASKS-1:0] wmask0;
  input      [ADDR_WIDTH-1:0] addr0;
  input      [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input                       clk1;
  input                       csb1;
  input      [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  wire write0  = !csb0_reg && !web0_reg;
  wire read0   = !csb0_reg && web0_reg;
  wire read1   = !csb1_reg;
  wire collide = write0 && read1 && (addr0_reg == addr1_reg);

  integer b;

  // ---------------------------------------------------------------------------
  // Port 0
  // ---------------------------------------------------------------------------

  // Inputs are registered on the rising edge, and the array is accessed on the
  // falling edge. Read data is not held past the next rising edge.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg   <= csb0;
      web0_reg   <= web0;
      wmask0_reg <= wmask0;
      addr0_reg  <= addr0;
      din0_reg   <= din0;
      dout0      <= {DATA_WIDTH{1'bx}};
    end else begin
      if (read0) begin
        dout0 <= mem[addr0_reg];
      end
      if (write0) begin
        for (b = 0; b < NUM_WMASKS; b = b + 1) begin
          if (wmask0_reg[b]) begin
            mem[addr0_reg][b*8 +: 8] <= din0_reg[b*8 +: 8];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port 1
  // ---------------------------------------------------------------------------

  // A read of the word that port 0 writes in the same cycle is undefined.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg  <= csb1;
      addr1_reg <= addr1;
      dout1     <= {DATA_WIDTH{1'bx}};
    end else if (read1) begin
      if (collide) begin
        dout1 <= {DATA_WIDTH{1'bx}};
      end else begin
        dout1 <= mem[addr1_reg];
      end
    end
  end

endmodule
