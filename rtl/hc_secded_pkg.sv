// Column table of the Hsiao (72,64) code shared by the encoder and decoder.
package hc_secded_pkg;

  // Data bits 0 to 55 take the weight-3 bytes in ascending order, and bits
  // 56 to 63 the first eight weight-5 bytes.
  function automatic logic [7:0] column(input int index);
    int weight;
    int count;
    int ones;
    logic [7:0] result;
    weight = (index < 56) ? 3 : 5;
    count = (index < 56) ? 0 : 56;
    result = 8'h00;
    for (int value = 0; value < 256; value++) begin
      ones = 0;
      for (int position = 0; position < 8; position++) begin
        ones += (value >> position) & 1;
      end
      if (ones == weight) begin
        if (count == index) begin
          result = 8'(value);
        end
        count++;
      end
    end
    return result;
  endfunction

  // Data bits that check bit j covers
  function automatic logic [63:0] check_mask(input int check_bit);
    logic [63:0] mask;
    logic [7:0] bits;
    mask = '0;
    for (int index = 0; index < 64; index++) begin
      bits = column(index);
      mask[index] = bits[check_bit];
    end
    return mask;
  endfunction

endpackage
