// Bond pad over each pad cell: one pin, "pad", joined to the pad cell's
// pad pin. It holds no logic. The LEF gives the pin no direction, which
// reads as an input.
module bondpad_70x70 (
  input wire pad
);
endmodule
