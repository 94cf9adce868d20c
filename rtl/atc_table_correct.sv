// SEC-DED correction of one stored entry, with fresh check bits.
module atc_table_correct
  import atc_pkg::*;
(
  input  logic [ECC_DATA_W+ECC_CHECK_W-1:0] stored,
  output logic [ECC_DATA_W-1:0]             data,
  output logic [ECC_CHECK_W-1:0]            check,
  output logic                              double_error
);

  localparam logic [6:0] LAST_DATA_POSITION = ECC_POSITIONS[(ECC_DATA_W-1)*7+:7];

  logic [ECC_DATA_W-1:0]  stored_data;
  logic [ECC_CHECK_W-1:0] stored_check;
  logic [ECC_CHECK_W-1:0] syndrome;
  logic [6:0]             position;
  logic                   data_flipped;

  assign stored_data  = stored[ECC_DATA_W-1:0];
  assign stored_check = stored[ECC_DATA_W+:ECC_CHECK_W];

  assign syndrome     = ecc_syndrome(stored_data, stored_check);
  assign data         = ecc_correct(stored_data, syndrome);
  assign double_error = ecc_double(syndrome);

  // FRESH CHECK BITS
  // Derived from the syndrome instead of a second encoder behind the correction,
  // to keep the stage short. They equal ecc_encode of the corrected data.
  assign position     = syndrome[6:0];
  assign data_flipped = syndrome[7]
                     && (position <= LAST_DATA_POSITION)
                     && ((position & (position - 7'd1)) != '0);

  assign check = data_flipped
               ? stored_check
               : {syndrome[7] ^ stored_check[7] ^ (^position), position ^ stored_check[6:0]};

endmodule
