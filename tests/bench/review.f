model/scr_model_pkg.sv
tb/scr_scoreboard_pkg.sv
tb/scr_scene_pkg.sv
tests/bench/scr_review_tb.sv
