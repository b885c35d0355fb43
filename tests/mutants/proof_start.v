// First step of the proofs

module assume_at_start (
  input condition
);

  always @* begin
    if ($initstate) begin
      assume (condition);
    end
  end

endmodule
