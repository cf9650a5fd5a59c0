// Bitmap bank: one 512x64 macro with clear, masked set and read, and its output register.
module fbc_bank
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ACCESSES, CLEAR FIRST, THEN WRITE, THEN READ
  input  logic                  wr_en,
  input  logic [WADDR_BITS-1:0] wr_word,
  input  logic [WORD_BITS-1:0]  wr_mask,
  input  logic                  rd_en,
  input  logic [WADDR_BITS-1:0] rd_word,
  input  logic                  clr_en,
  input  logic [WADDR_BITS-1:0] clr_word,

  output logic [WORD_BITS-1:0]  rd_data
);

  // ACCESS SELECT
  logic                  write;
  logic                  read;
  logic [WADDR_BITS-1:0] word;
  logic [WORD_BITS-1:0]  mask;
  logic [WORD_BITS-1:0]  dout;

  assign write = clr_en | wr_en;
  assign read = ~write & rd_en;
  assign word = clr_en ? clr_word : (wr_en ? wr_word : rd_word);
  assign mask = clr_en ? '1 : wr_mask;

  // MACRO
  // A set writes ones under its mask and a clear writes zeros under a full mask, so neither needs a read.
  fbc_sram_1p u_sram (
    .clk  (clk),
    .men  (~scan_en & (write | read)),
    .wen  (write),
    .ren  (read),
    .addr (word),
    .din  ({WORD_BITS{~clr_en}}),
    .bm   (mask),
    .dout (dout)
  );

  // OUTPUT REGISTER
  // DOUT settles too late for a load-enable multiplexer, so the register takes a gated clock
  // that runs only on the edge after a read.
  logic read_done;
  logic clk_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ~scan_en & read;
    end
  end

  fbc_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_en   (scan_en),
    .clk_gated (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= dout;
    end
  end

endmodule
