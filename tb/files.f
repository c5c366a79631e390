tb/reach_model_pkg.sv
tb/reach_engine_tb.sv
tb/fakeram_256x128.sv
tb/ICGx2_ASAP7_75t_L.sv
tb/AO22x2_ASAP7_75t_L.sv
tb/BUFx4_ASAP7_75t_L.sv
tb/pipeline_gate_check.sv
-y rtl
+libext+.sv
