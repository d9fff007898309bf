// CRC box

(* blackbox *)
module lnk_crc32 (
  input  logic [159:0] data,
  output logic [31:0]  crc
);
endmodule
