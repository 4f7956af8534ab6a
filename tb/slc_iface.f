+define+FUNCTIONAL
-f rtl/slc.f
tb/models/sg13g2_cells.sv
tb/slc_iface_tb.sv
