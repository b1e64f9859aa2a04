// Release register at 0x024 on spare cells, in front of the output buffers of
// apb_prdata[2], apb_prdata[8] and apb_pslverr
//
// The *_before inputs carry the 1.3 values of those outputs. In 1.3,
// pslverr_before is 1 exactly in the access phase of an unmapped word, and
// word 9 is the only unmapped word whose bits 1, 2 and 4 to 9 are clear, so
// the fix decodes only those bits and takes the access from pslverr_before.
module release_register_fix (
  input  [11:2] apb_paddr,
  input         apb_pwrite,
  input         prdata2_before,
  input         prdata8_before,
  input         pslverr_before,
  output        prdata2_after,
  output        prdata8_after,
  output        pslverr_after
);

  wire zero_3_4;
  wire zero_6_7;
  wire zero_8_9;
  wire zero_10_11;
  wire any_low;
  wire any_high;
  wire zero_bits;
  wire error_n;
  wire error_read;
  wire prdata2_after_n;
  wire prdata8_after_n;

  // Address bits 3, 4 and 6 to 11 clear
  NOR2x1_ASAP7_75t_R zero_3_4_gate (.A(apb_paddr[3]), .B(apb_paddr[4]), .Y(zero_3_4));
  NOR2x1_ASAP7_75t_R zero_6_7_gate (.A(apb_paddr[6]), .B(apb_paddr[7]), .Y(zero_6_7));
  NOR2x1_ASAP7_75t_R zero_8_9_gate (.A(apb_paddr[8]), .B(apb_paddr[9]), .Y(zero_8_9));
  NOR2x1_ASAP7_75t_R zero_10_11_gate (.A(apb_paddr[10]), .B(apb_paddr[11]), .Y(zero_10_11));
  NAND2x1_ASAP7_75t_R any_low_gate (.A(zero_3_4), .B(zero_6_7), .Y(any_low));
  NAND2x1_ASAP7_75t_R any_high_gate (.A(zero_8_9), .B(zero_10_11), .Y(any_high));
  NOR2x1_ASAP7_75t_R zero_bits_gate (.A(any_low), .B(any_high), .Y(zero_bits));

  // Read access to an unmapped word
  INVx2_ASAP7_75t_R error_n_gate (.A(pslverr_before), .Y(error_n));
  NOR2x1_ASAP7_75t_R error_read_gate (.A(apb_pwrite), .B(error_n), .Y(error_read));

  // Value 0x00000104 ORed into bits 2 and 8
  AOI21x1_ASAP7_75t_R prdata2_after_n_gate (.A1(zero_bits), .A2(error_read), .B(prdata2_before), .Y(prdata2_after_n));
  INVx2_ASAP7_75t_R prdata2_after_gate (.A(prdata2_after_n), .Y(prdata2_after));
  AOI21x1_ASAP7_75t_R prdata8_after_n_gate (.A1(zero_bits), .A2(error_read), .B(prdata8_before), .Y(prdata8_after_n));
  INVx2_ASAP7_75t_R prdata8_after_gate (.A(prdata8_after_n), .Y(prdata8_after));

  // Word 9 mapped, for reads and writes
  AOI21x1_ASAP7_75t_R pslverr_after_gate (.A1(zero_bits), .A2(pslverr_before), .B(error_n), .Y(pslverr_after));

endmodule
