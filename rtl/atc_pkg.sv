// Shared field layout, status codes and the SEC-DED code of extent entries.
package atc_pkg;

  // GRANULES AND ADDRESSES
  localparam int HOST_ADDR_W  = 52;
  localparam int MEDIA_ADDR_W = 46;
  localparam int GRANULE_W    = 31;   // host address bits 51:21
  localparam int MEDIA_BASE_W = 25;   // media address bits 45:21
  localparam int OFFSET_W     = 21;   // 2 MB granule
  localparam int TAG_W        = 16;
  localparam int OPCODE_W     = 4;
  localparam int SET_W        = 6;    // host address bits 35:30
  localparam int EXTENT_ID_W  = 12;

  // ENTRY LAYOUT (a cache way and a table entry)
  localparam int ENTRY_W      = 128;
  localparam int ECC_DATA_W   = 112;
  localparam int ECC_CHECK_W  = 8;

  localparam int FIRST_LSB    = 0;
  localparam int LAST_LSB     = 31;
  localparam int BASE_LSB     = 62;
  localparam int READ_BIT     = 87;
  localparam int WRITE_BIT    = 88;
  localparam int WDIS_BIT     = 89;
  localparam int ID_LSB       = 90;
  localparam int PRESENT_BIT  = 102;  // table entries only; a cache way uses its valid flop
  localparam int CHECK_LSB    = 112;

  // MEDIA STATUS AND WALK STATUS
  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_VIOLATION   = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED    = 2'd2;
  localparam logic [1:0] STATUS_UNCORRECTED = 2'd3;

  // DOWN CHANNEL KINDS
  localparam logic DN_FILL    = 1'b0;
  localparam logic DN_RELEASE = 1'b1;

  // Hamming positions of the data bits, seven bits each, skipping powers of two
  function automatic logic [ECC_DATA_W*7-1:0] ecc_positions();
    logic [ECC_DATA_W*7-1:0] positions;
    int index;
    positions = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0 && index < ECC_DATA_W) begin
        positions[index*7 +: 7] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [ECC_DATA_W*7-1:0] ECC_POSITIONS = ecc_positions();

  // data bits covered by each Hamming check bit
  function automatic logic [7*ECC_DATA_W-1:0] ecc_masks();
    logic [7*ECC_DATA_W-1:0] masks;
    masks = '0;
    for (int i = 0; i < ECC_DATA_W; i++) begin
      for (int k = 0; k < 7; k++) begin
        masks[k*ECC_DATA_W + i] = ECC_POSITIONS[i*7 + k];
      end
    end
    return masks;
  endfunction

  localparam logic [7*ECC_DATA_W-1:0] ECC_MASKS = ecc_masks();

  // check bits 6:0 are Hamming parities, bit 7 is the overall parity
  function automatic logic [ECC_CHECK_W-1:0] ecc_encode(input logic [ECC_DATA_W-1:0] data);
    logic [ECC_CHECK_W-1:0] check;
    for (int k = 0; k < 7; k++) begin
      check[k] = ^(data & ECC_MASKS[k*ECC_DATA_W +: ECC_DATA_W]);
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  // syndrome bits 6:0 give the Hamming position, bit 7 the overall parity
  function automatic logic [ECC_CHECK_W-1:0] ecc_syndrome(input logic [ECC_DATA_W-1:0] data,
                                                          input logic [ECC_CHECK_W-1:0] check);
    logic [ECC_CHECK_W-1:0] expected;
    logic [ECC_CHECK_W-1:0] syndrome;
    expected = ecc_encode(data);
    syndrome[6:0] = expected[6:0] ^ check[6:0];
    syndrome[7] = (^data) ^ (^check);
    return syndrome;
  endfunction

  // single errors flipped back, double errors flagged
  function automatic logic [ECC_DATA_W-1:0] ecc_correct(input logic [ECC_DATA_W-1:0] data,
                                                        input logic [ECC_CHECK_W-1:0] syndrome);
    logic [ECC_DATA_W-1:0] fixed;
    for (int i = 0; i < ECC_DATA_W; i++) begin
      fixed[i] = data[i] ^ (syndrome[7] && syndrome[6:0] == ECC_POSITIONS[i*7 +: 7]);
    end
    return fixed;
  endfunction

  // a single-error syndrome that points past the last position is taken as uncorrectable
  function automatic logic ecc_double(input logic [ECC_CHECK_W-1:0] syndrome);
    return (!syndrome[7] && (syndrome[6:0] != '0)) || (syndrome[7] && (syndrome[6:0] > 7'd119));
  endfunction

endpackage
