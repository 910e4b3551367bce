module fre_global_buffer (
    input  d,
    output q
);

`ifdef SYNTHESIS
    DCCA buffer (.CLKI(d), .CE(1'b1), .CLKO(q));
`else
    assign q = d;
`endif

endmodule
