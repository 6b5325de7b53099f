// SRAM macro for the formal runs
// The read data is an undriven net, which the proof flow turns into a free
// value on every cycle, so any coefficient that the memory can hold is
// covered. It is a net rather than a variable, since the front end gives an
// undriven variable a separate unknown at every reader, and the two-tile
// proofs must hold one value equal in both tiles. STORED_WORD selects a model
// that keeps written data.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

`ifdef STORED_WORD
  // One stored word
  // The word at watched_address is kept, and every other address reads as
  // the free net other_word. The address is a free value that never
  // changes, so a proof holds for every address. Writes and reads follow
  // the kit's model, with a write-through read when A_WEN and A_REN are
  // both high. The BIST port and A_DLY are left out.
  logic [8:0]  watched_address;
  logic [63:0] watched_word;
  logic [63:0] read_register;
  wire  [63:0] other_word;
  logic [63:0] stored;
  logic [63:0] merged;

  assign stored = (A_ADDR == watched_address) ? watched_word : other_word;
  assign merged = (stored & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    watched_address <= watched_address;
    if (A_MEN && A_WEN && A_ADDR == watched_address) begin
      watched_word <= merged;
    end
    if (A_MEN && A_REN) begin
      read_register <= A_WEN ? merged : stored;
    end
  end

  assign A_DOUT = read_register;
`else
  wire [63:0] read_value;

  assign A_DOUT = read_value;
`endif

endmodule
