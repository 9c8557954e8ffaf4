// ============================================================================
// nbr_arbiter.sv : neighbor-table port arbiter and read hold
// ============================================================================

module nbr_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI request (axi_clk flip-flops)
  input  logic        ready,
  input  logic        absorb,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,

  // sequencer
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_gnt,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        rd_gnt,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  // macro pins
  output logic        en0,
  output logic        we0,
  output logic [7:0]  addr0,
  output logic [31:0] wdata0,
  input  logic [31:0] rdata0,
  output logic        en1,
  output logic [7:0]  addr1,
  input  logic [31:0] rdata1
);

  logic        axi_gnt;
  logic        axi_s1_q;
  logic        axi_s2_q;
  logic        axi_read_s1_q;
  logic        axi_read_s2_q;
  logic        rd_s1_q;
  logic        rd_s2_q;
  logic        p0_load;
  logic        p0_we;
  logic [7:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic [39:0] p0_bank_d;
  logic [39:0] p0_bank_q;

  // --------------------------------------------------------------------------
  // Port 0 grant
  // --------------------------------------------------------------------------

  assign axi_gnt = ready && (req_toggle != ack_toggle) && !axi_s1_q && !axi_s2_q;
  assign wr_gnt  = wr_req && !axi_gnt;
  assign p0_load = axi_gnt || wr_req;
  assign p0_we   = axi_gnt ? req_write : 1'b1;
  assign p0_addr = axi_gnt ? req_addr : wr_addr;
  assign p0_wdata = axi_gnt ? req_wdata : wr_data;

  // A read of the word written in the same cycle is undefined, so the read waits.
  assign rd_gnt = rd_req && !(p0_load && p0_we && (p0_addr == rd_addr));

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  assign p0_bank_d = {p0_wdata, p0_addr};

  load_bank #(
    .WIDTH (40)
  ) u_p0_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (p0_load),
    .d       (p0_bank_d),
    .q       (p0_bank_q)
  );

  assign addr0  = p0_bank_q[7:0];
  assign wdata0 = p0_bank_q[39:8];

  load_bank #(
    .WIDTH (8)
  ) u_p1_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (rd_gnt),
    .d       (rd_addr),
    .q       (addr1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en0 <= 1'b0;
      we0 <= 1'b0;
      en1 <= 1'b0;
    end else begin
      en0 <= p0_load;
      we0 <= p0_load && p0_we;
      en1 <= rd_gnt;
    end
  end

  // --------------------------------------------------------------------------
  // Access pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_s1_q      <= 1'b0;
      axi_s2_q      <= 1'b0;
      axi_read_s1_q <= 1'b0;
      axi_read_s2_q <= 1'b0;
      rd_s1_q       <= 1'b0;
      rd_s2_q       <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      axi_s1_q      <= axi_gnt;
      axi_s2_q      <= axi_s1_q;
      axi_read_s1_q <= axi_gnt && !req_write;
      axi_read_s2_q <= axi_read_s1_q;
      rd_s1_q       <= rd_gnt;
      rd_s2_q       <= rd_s1_q;
      rd_valid      <= rd_s2_q;
    end
  end

  // The acknowledge follows the request copy taken in the first cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (absorb) begin
      ack_toggle <= req_toggle;
    end else if (axi_s2_q) begin
      ack_toggle <= !ack_toggle;
    end
  end

  load_bank #(
    .WIDTH (32)
  ) u_ack_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (axi_read_s2_q),
    .d       (rdata0),
    .q       (ack_rdata)
  );

  load_bank #(
    .WIDTH (32)
  ) u_rd_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (rd_s2_q),
    .d       (rdata1),
    .q       (rd_data)
  );

endmodule
