// Forced register-file write enable for the idle SRAM check

// Hold wen_in of payload bank 3 high from 2000 ns to the end of the run when +force_macro_write is given
module egq_forced_write;
  initial
    if ($test$plusargs("force_macro_write")) begin
      #2000.0;
      force tb_hazelwood_egq.dut.gates.\payload_ram.u_bank3 .wen_in = 1'b1;
    end
endmodule

bind tb_hazelwood_egq egq_forced_write forced_write ();
