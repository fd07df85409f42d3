// ----------------------------------------------------------------------------
// skt_recip_rom.sv : reciprocal table for the mean power
// ----------------------------------------------------------------------------
module skt_recip_rom (
  input  logic [6:0]  index,
  output logic [16:0] recip
);

  // T[i] = round(2^24 / (128.5 + i)), odd divisor so there is no tie
  function automatic logic [16:0] entry(input int unsigned i);
    longint unsigned divisor;
    divisor = 64'(257 + 2 * i);
    return 17'(((64'd1 << 26) + divisor) / (2 * divisor));
  endfunction

  logic [16:0] table_rom [128];

  for (genvar i = 0; i < 128; i++) begin : g_entry
    assign table_rom[i] = entry(i);
  end

  assign recip = table_rom[index];

endmodule
