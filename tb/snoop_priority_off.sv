module snoop_priority_off;

  // The revision's RTL run on the base bench, with the priority never armed, must match the base
  // model in every cycle, because the rule is the revision's only change.
  initial begin
    force langur_d2h_tb.dut.u_arbiter.u_snoop_priority.snoop_armed = 1'b0;
  end

endmodule

bind langur_d2h_tb snoop_priority_off u_snoop_priority_off ();
