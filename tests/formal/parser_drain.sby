[tasks]
drain
with_reset

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
with_reset: read_slang -DWITH_RESET cover_cells.sv kvx_clk_gate.sv kvx_pkg.sv kvx_sync.sv kvx_crc32c.sv kvx_parser.sv parser_drain.sv --top kvx_parser
drain: read_slang cover_cells.sv kvx_clk_gate.sv kvx_pkg.sv kvx_sync.sv kvx_crc32c.sv kvx_parser.sv parser_drain.sv --top kvx_parser
prep -top kvx_parser

[files]
../cover_cells.sv
../../rtl/kvx_clk_gate.sv
../../rtl/kvx_pkg.sv
../../rtl/kvx_sync.sv
../../rtl/kvx_crc32c.sv
../../rtl/kvx_parser.sv
parser_drain.sv
