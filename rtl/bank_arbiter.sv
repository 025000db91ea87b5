// Band bank arbitration

module bank_arbiter (
  input  logic       write_request,
  input  logic [2:0] write_bank,
  input  logic [2:0] buffer_level,
  input  logic [7:0] bank_reading,
  output logic       write_grant,
  output logic [7:0] read_grant
);

  // Give row writes priority
  // A read of the written bank is retried in a later cycle.
  assign write_grant = write_request;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign read_grant[bank] = bank_reading[bank] && !(write_grant && write_bank == 3'(bank));
  end

endmodule
