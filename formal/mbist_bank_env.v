// The controller's broadcast: every field is zero while active is low
module mbist_bank_env (
  input [14:0] operation
);

  always @* begin
    assume (operation[14] || operation[13:0] == 14'd0);
  end

endmodule
