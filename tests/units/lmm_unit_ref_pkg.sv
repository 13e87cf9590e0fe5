// ---------------------------------------------------------------------------
// lmm_unit_ref_pkg.sv: rounding and saturation for unit references
// ---------------------------------------------------------------------------

// The references work on 64-bit integers. No narrowing point of the
// specification has an intermediate wider than 50 bits.
package lmm_unit_ref_pkg;

  // rne(v, s): v / 2^s, to nearest, ties to even
  function automatic longint rne(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // sat_W(v): clamp to [-2^(W-1), 2^(W-1) - 1]
  function automatic longint sat(input longint value, input int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low  = -(64'sd1 <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // Corner detection for coverage counts
  function automatic bit is_tie(input longint value, input int shift);
    longint quotient;
    quotient = value >>> shift;
    return value - (quotient <<< shift) == 64'sd1 <<< (shift - 1);
  endfunction

  function automatic int saturation_side(input longint value, input int width);
    if (value > (64'sd1 <<< (width - 1)) - 1) begin
      return 1;
    end
    if (value < -(64'sd1 <<< (width - 1))) begin
      return -1;
    end
    return 0;
  endfunction

  // Random signed integer of a given width
  function automatic longint random_signed(input int width);
    longint word;
    word = {$urandom, $urandom};
    return (word <<< (64 - width)) >>> (64 - width);
  endfunction

endpackage
