# simulator of the idle-power check; registers start at 0, as in the two-state runs that the figures began with
POWER_SIMULATOR := timeout 1800 poppy sim --timescale 1ns/1ps --x-initial 0 --seed 1 --threads 1 --top power_window_tb
POWER_ACTIVITY := --activity {file} --activity-scope {scope} --activity-from {start_ps}
