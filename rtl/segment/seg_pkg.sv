// Segment engine constants and rate table
package seg_pkg;

  import dso_pkg::*;

  // Largest used-bit total of one aggregate: 32 MPDUs of 16383 bytes with delimiters
  localparam int MAX_USED_BITS = 16 + 8 * AGG_MAX * (((16383 + 4 + 3) / 4) * 4);

  // Symbols of any total up to MAX_USED_BITS
  localparam int QUOTIENT_BITS = 16;

  // Reciprocal of N_DBPS, scaled by 2^(SHIFT_BASE + shift)
  localparam int RECIP_BITS = 23;
  localparam int SHIFT_BITS = 4;
  localparam int SHIFT_BASE = 24;
  localparam int PRODUCT_BITS = USED_BITS + RECIP_BITS;

  // One rate table word: N_DBPS, reciprocal and shift
  localparam int RATE_BITS = NDBPS_BITS + RECIP_BITS + SHIFT_BITS;
  localparam int RATE_ENTRIES = 256;

  // Aggregate descriptor count and list index widths
  localparam int COUNT_BITS = 6;
  localparam int INDEX_BITS = 5;
  localparam int WORD_BITS = 13;
  localparam int LIMIT_BITS = 26;

  // Used bits held as 32-bit words
  // A packed total is always 16 + 32 x W, so only W is held and the low five bits read 10000.
  localparam int TOTAL_WORD_BITS = USED_BITS - 5;
  localparam logic [4:0] TOTAL_LOW_BITS = 5'b10000;

  // Room left under a TXOP limit in words, signed, for a limit product below 2^25
  localparam int SLACK_BITS = LIMIT_BITS - 4;
  localparam int TIMER_BITS = 13;

  // Slot list entry states
  localparam int ENTRY_BITS = 2;
  localparam logic [ENTRY_BITS-1:0] ENTRY_FREE = 2'd0;
  localparam logic [ENTRY_BITS-1:0] ENTRY_FLIGHT = 2'd1;
  localparam logic [ENTRY_BITS-1:0] ENTRY_REARM = 2'd2;
  localparam logic [ENTRY_BITS-1:0] ENTRY_DROPPED = 2'd3;

  // Sequence number of a listed MPDU as its offset from the aggregate's first
  localparam int OFFSET_BITS = 8;

  // Pick the smallest shift for which the truncated reciprocal is exact
  // With r = floor(2^s / N) and f = 2^s - r * N, ceil(u * r / 2^s) equals ceil(u / N) for every
  // u with u * f < 2^s, so the shift is chosen for u = MAX_USED_BITS.
  function automatic logic [RATE_BITS-1:0] rate_entry(input logic [7:0] code);
    longint unsigned data_bits;
    longint unsigned scale;
    longint unsigned recip;
    longint unsigned rest;
    logic [RECIP_BITS-1:0] recip_best;
    logic [SHIFT_BITS-1:0] shift_best;
    logic found;
    data_bits = longint'(ndbps(code[7:4], code[3:2], code[1:0]));
    recip_best = '0;
    shift_best = '0;
    found = 1'b0;
    for (int shift = 0; shift < (1 << SHIFT_BITS); shift++) begin
      scale = 64'd1 << (SHIFT_BASE + shift);
      recip = scale / data_bits;
      rest = scale - recip * data_bits;
      if (!found && rest * longint'(MAX_USED_BITS) < scale) begin
        recip_best = RECIP_BITS'(recip);
        shift_best = SHIFT_BITS'(shift);
        found = 1'b1;
      end
    end
    return {NDBPS_BITS'(data_bits), recip_best, shift_best};
  endfunction

  function automatic logic [RATE_ENTRIES-1:0][RATE_BITS-1:0] rate_table();
    logic [RATE_ENTRIES-1:0][RATE_BITS-1:0] table_words;
    for (int index = 0; index < RATE_ENTRIES; index++) begin
      table_words[index] = rate_entry(8'(index));
    end
    return table_words;
  endfunction

  // Find the lowest set bit of 32 in five mux levels
  function automatic logic [INDEX_BITS:0] first_set(input logic [31:0] bits);
    logic [15:0] any1;
    logic [15:0][0:0] index1;
    logic [7:0] any2;
    logic [7:0][1:0] index2;
    logic [3:0] any3;
    logic [3:0][2:0] index3;
    logic [1:0] any4;
    logic [1:0][3:0] index4;
    for (int i = 0; i < 16; i++) begin
      any1[i] = bits[2 * i] | bits[2 * i + 1];
      index1[i] = ~bits[2 * i];
    end
    for (int i = 0; i < 8; i++) begin
      any2[i] = any1[2 * i] | any1[2 * i + 1];
      index2[i] = any1[2 * i] ? {1'b0, index1[2 * i]} : {1'b1, index1[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      any3[i] = any2[2 * i] | any2[2 * i + 1];
      index3[i] = any2[2 * i] ? {1'b0, index2[2 * i]} : {1'b1, index2[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      any4[i] = any3[2 * i] | any3[2 * i + 1];
      index4[i] = any3[2 * i] ? {1'b0, index3[2 * i]} : {1'b1, index3[2 * i + 1]};
    end
    return {any4[0] | any4[1], any4[0] ? {1'b0, index4[0]} : {1'b1, index4[1]}};
  endfunction

  // Reduce up to 23 rows of up to 46 bits to two with carry-save adders
  // The adders are written out so that the rows meet no carry chain, which is left to the caller.
  // Unused rows and bits are zero and fall away in synthesis. With reach set, the rows are masks of
  // the bits that can be set, and the result gives the bits of the two sums that can be set, so that
  // a caller registers no bit that is always zero.
  localparam int CARRY_SAVE_ROWS = RECIP_BITS;
  localparam int CARRY_SAVE_BITS = PRODUCT_BITS;

  function automatic logic [1:0][CARRY_SAVE_BITS-1:0] carry_save(
      input logic [CARRY_SAVE_ROWS-1:0][CARRY_SAVE_BITS-1:0] rows,
      input logic reach);
    logic [CARRY_SAVE_ROWS-1:0][CARRY_SAVE_BITS-1:0] level;
    int count;
    int next;
    level = rows;
    count = CARRY_SAVE_ROWS;
    while (count > 2) begin
      next = 0;
      for (int row = 0; row < count; row += 3) begin
        if (row + 2 < count) begin
          logic [CARRY_SAVE_BITS-1:0] first;
          logic [CARRY_SAVE_BITS-1:0] second;
          logic [CARRY_SAVE_BITS-1:0] third;
          first = level[row];
          second = level[row + 1];
          third = level[row + 2];
          level[next] = reach ? (first | second | third) : (first ^ second ^ third);
          level[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          next = next + 2;
        end else begin
          for (int rest = row; rest < count; rest++) begin
            level[next] = level[rest];
            next = next + 1;
          end
        end
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  // Map a user priority (TID modulo 8) to its access category
  function automatic logic [1:0] tid_to_ac(input logic [2:0] priority_code);
    case (priority_code)
      3'd1, 3'd2: return 2'd0;
      3'd0, 3'd3: return 2'd1;
      3'd4, 3'd5: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

endpackage
