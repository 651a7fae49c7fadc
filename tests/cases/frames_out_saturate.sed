# FRAMES_OUT_A and FRAMES_OUT_B stop at their maximum like the other four
s/SATURATE = 6'b111100;/SATURATE = 6'b111111;/
