// Divider remainder over every rate and total
module seg_divider_remainder_tb;

  import dso_pkg::*;
  import seg_pkg::*;

  localparam logic [RATE_ENTRIES-1:0][RATE_BITS-1:0] RATE_TABLE = rate_table();

  // A packed total is 16 SERVICE bits plus whole 4-byte words, so it is 16 + 32 x k, from one
  // MPDU of 1 to 4 bytes (two words) up to the largest aggregate
  localparam longint TOTAL_STEP = 32;
  localparam longint TOTAL_FIRST = 16 + 2 * TOTAL_STEP;
  localparam int LEGAL_ENTRIES = (MCS_MAX + 1) * 16;
  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Entry with any N_DBPS, chosen as the rate table chooses it
  function automatic logic [RATE_BITS-1:0] entry_for(input longint unsigned data_bits);
    longint unsigned scale;
    longint unsigned recip;
    longint unsigned rest;
    for (int step = 0; step < (1 << SHIFT_BITS); step++) begin
      scale = 64'd1 << (SHIFT_BASE + step);
      recip = scale / data_bits;
      rest = scale - recip * data_bits;
      if (rest * longint'(MAX_USED_BITS) < scale) return {NDBPS_BITS'(data_bits), RECIP_BITS'(recip), SHIFT_BITS'(step)};
    end
    return '0;
  endfunction

  // Legal entries (MCS 0 to 13), or with +ndbps=N one rate outside the table instead
  int extra_bits = 0;
  int entry_count;
  logic [RATE_BITS-1:0] entries[LEGAL_ENTRIES];

  initial begin
    for (int index = 0; index < LEGAL_ENTRIES; index++) entries[index] = RATE_TABLE[index];
    entry_count = LEGAL_ENTRIES;
    if ($value$plusargs("ndbps=%d", extra_bits)) begin
      entries[0] = entry_for(longint'(extra_bits));
      entry_count = 1;
      $display("checking a rate of %0d bits a symbol instead of the table", extra_bits);
    end
    else $display("checking the %0d legal entries of the rate table", LEGAL_ENTRIES);
  end

  // Step through every entry and every total, one a cycle
  int entry_index = 0;
  longint unsigned total = TOTAL_FIRST;
  logic running = 1'b0;
  logic [RATE_BITS-1:0] entry;

  assign entry = entries[entry_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b1;
    end else if (running) begin
      if (total + TOTAL_STEP > longint'(MAX_USED_BITS)) begin
        total <= TOTAL_FIRST;
        entry_index <= entry_index + 1;
        if (entry_index + 1 == entry_count) running <= 1'b0;
        if (entry_index % 32 == 31) $display("%0d entries done", entry_index + 1);
      end else begin
        total <= total + TOTAL_STEP;
      end
    end
  end

  // Divider under test
  logic in_valid;
  logic [USED_BITS-1:0] used_bits;
  logic [RECIP_BITS-1:0] reciprocal;
  logic [SHIFT_BITS-1:0] shift;
  logic out_valid;
  logic [1:0] out_tag;
  logic [QUOTIENT_BITS-1:0] symbols;

  assign in_valid = running;
  assign used_bits = USED_BITS'(total);
  assign reciprocal = entry[SHIFT_BITS +: RECIP_BITS];
  assign shift = entry[0 +: SHIFT_BITS];

  seg_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_tag(2'd0),
    .used_bits(used_bits),
    .reciprocal(reciprocal),
    .shift(shift),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .symbols(symbols)
  );

  // Carry the quotient that a nonzero remainder gives, and the exact one, beside the divider
  logic [LATENCY-1:0][QUOTIENT_BITS-1:0] truncated_pipe;
  logic [LATENCY-1:0][QUOTIENT_BITS:0] exact_pipe;
  logic [LATENCY-1:0][USED_BITS-1:0] total_pipe;
  logic [LATENCY-1:0][8:0] index_pipe;

  always_ff @(posedge clk) begin
    longint unsigned data_bits;
    data_bits = longint'(entry[RECIP_BITS + SHIFT_BITS +: NDBPS_BITS]);
    truncated_pipe <= {truncated_pipe[LATENCY-2:0], QUOTIENT_BITS'((total * longint'(reciprocal)) >> (SHIFT_BASE + int'(shift)))};
    exact_pipe <= {exact_pipe[LATENCY-2:0], (QUOTIENT_BITS + 1)'((total + data_bits - 1) / data_bits)};
    total_pipe <= {total_pipe[LATENCY-2:0], USED_BITS'(total)};
    index_pipe <= {index_pipe[LATENCY-2:0], 9'(entry_index)};
  end

  // Compare every result
  longint unsigned checked = 0;
  longint unsigned zero_remainders = 0;
  longint unsigned inexact = 0;
  int shown = 0;

  always_ff @(posedge clk) begin
    int index;
    if (out_valid) begin
      index = int'(index_pipe[LATENCY-1]);
      checked <= checked + 1;
      if (symbols != truncated_pipe[LATENCY-1] + 1'b1) begin
        zero_remainders <= zero_remainders + 1;
        if (shown < 10) begin
          if (extra_bits == 0) begin
            $display("FAIL MCS %0d, %0d MHz, %0d streams, used %0d: %0d symbols, so the remainder was zero",
                     index >> 4, 20 << ((index >> 2) & 3), (index & 3) + 1, total_pipe[LATENCY-1], symbols);
          end else begin
            $display("FAIL rate %0d, used %0d: %0d symbols, so the remainder was zero", extra_bits,
                     total_pipe[LATENCY-1], symbols);
          end
          shown <= shown + 1;
        end
      end
      if (extra_bits == 0 && (QUOTIENT_BITS + 1)'(symbols) != exact_pipe[LATENCY-1]) inexact <= inexact + 1;
    end
  end

  // Report once the pipeline has drained
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (!running && entry_index != 0);
    repeat (LATENCY + 2) @(posedge clk);
    $display("%0d totals checked, %0d with a zero remainder, %0d table results not equal to ceil(used / N_DBPS)",
             checked, zero_remainders, inexact);
    if (zero_remainders != 0 || inexact != 0 || checked == 0) $display("REMAINDER FAIL");
    else $display("REMAINDER PASS");
    $finish;
  end

endmodule
