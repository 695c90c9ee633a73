// Ethernet CRC of the reset skew testbenches

  // IEEE 802.3 CRC-32, reflected
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) value = (value >> 1) ^ (value[0] ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // check the reference CRC on its standard check string
  initial begin
    logic [31:0] crc;
    string       check;
    check = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < check.len(); i++) crc = crc_step(crc, check[i]);
    if (~crc != 32'hCBF4_3926) $fatal(1, "%s: testbench CRC-32 is not the IEEE one", label);
  end
