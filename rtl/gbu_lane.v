// Classification of one lane's key to a direct bank and row or an overflow bank and home pair.
module gbu_lane #(
  parameter DIRECT_BANKS = 8
) (
  input  [31:0]             key,
  input  [31:0]             base,
  input                     hash_only,
  output [DIRECT_BANKS+1:0] target,
  output [6:0]              index
);

  localparam BANK_BITS = (DIRECT_BANKS > 4) ? 3 : 2;
  localparam OFFSET_BITS = BANK_BITS + 7;

  // DIRECT RANGE

  wire [31:0] offset = key - base;
  wire direct = !hash_only & (offset[31:OFFSET_BITS] == {(32-OFFSET_BITS){1'b0}});

  // OVERFLOW HASH

  wire [6:0] hash = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {3'b000, key[31:28]};

  // TARGET

  // One-hot over the direct banks, then overflow banks 0 and 1
  genvar b;
  generate
    for (b = 0; b < DIRECT_BANKS; b = b + 1) begin : g_bank
      localparam [BANK_BITS-1:0] BANK = b;

      assign target[b] = direct & (offset[BANK_BITS-1:0] == BANK);
    end
  endgenerate

  assign target[DIRECT_BANKS] = !direct & !hash[0];
  assign target[DIRECT_BANKS+1] = !direct & hash[0];

  // row of a direct key, home pair of an outlier
  assign index = direct ? offset[OFFSET_BITS-1:BANK_BITS] : {1'b0, hash[6:1]};

endmodule
