/^    always @(posedge clk) begin$/{
N
N
s/^\(    always @(posedge clk\)\() begin\n\)\(        type_write_ch <= host_ch;\n\)        ch_type <= ch_type_next;$/\1\2\3    end\n\n    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            ch_type <= 48'd0;\n        end else begin\n            ch_type <= ch_type_next;\n        end/
}
