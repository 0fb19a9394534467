module retry_decoder ();
 wire tie_net;
 TIELOx1_ASAP7_75t_L tie_0 (.L(tie_net));
 BUFx4_ASAP7_75t_L port_buffer_0 (.A(tie_net),
    .Y());
endmodule
