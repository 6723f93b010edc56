rtl/pkg/prc_pkg.sv
rtl/common/prc_clock_gate.sv
rtl/common/prc_sram_256x256.sv
tb/models/fakeram7_256x256.v
tb/cells/asap7_cells.v
rtl/top/prc_zf_cmul.sv
rtl/top/prc_zf_round.sv
rtl/top/prc_zf_recip.sv
rtl/top/prc_zf_gram.sv
rtl/top/prc_zf_elim.sv
rtl/top/prc_zf_coef_writer.sv
rtl/top/prc_zf_engine.sv
rtl/top/prc_csi_store.sv
rtl/top/prc_bank_ctrl.sv
tests/unit/zf/tb_zf.sv
