# Bump feed points of the top, written by flow/scripts/bump_sources.py
# from the final DEF; each rail's bumps are 50 um apart, three points a pad
[power]
sources.VDD = [["M9", 11.160, 23.080], ["M9", 11.160, 30.080], ["M9", 11.160, 37.080], ["M9", 11.160, 73.080], ["M9", 11.160, 80.080], ["M9", 11.160, 87.080], ["M9", 61.160, 23.080], ["M9", 61.160, 30.080], ["M9", 61.160, 37.080], ["M9", 61.160, 73.080], ["M9", 61.160, 80.080], ["M9", 61.160, 87.080], ["M9", 111.160, 23.080], ["M9", 111.160, 30.080], ["M9", 111.160, 37.080], ["M9", 111.160, 73.080], ["M9", 111.160, 80.080], ["M9", 111.160, 87.080], ["M9", 161.160, 23.080], ["M9", 161.160, 30.080], ["M9", 161.160, 37.080], ["M9", 161.160, 73.080], ["M9", 161.160, 80.080], ["M9", 161.160, 87.080], ["M9", 211.160, 23.080], ["M9", 211.160, 30.080], ["M9", 211.160, 37.080], ["M9", 211.160, 73.080], ["M9", 211.160, 80.080], ["M9", 211.160, 87.080], ["M9", 261.160, 23.080], ["M9", 261.160, 30.080], ["M9", 261.160, 37.080], ["M9", 261.160, 73.080], ["M9", 261.160, 80.080], ["M9", 261.160, 87.080], ["M9", 311.160, 23.080], ["M9", 311.160, 30.080], ["M9", 311.160, 37.080], ["M9", 311.160, 73.080], ["M9", 311.160, 80.080], ["M9", 311.160, 87.080], ["M9", 361.160, 23.080], ["M9", 361.160, 30.080], ["M9", 361.160, 37.080], ["M9", 361.160, 73.080], ["M9", 361.160, 80.080], ["M9", 361.160, 87.080], ["M9", 411.160, 23.080], ["M9", 411.160, 30.080], ["M9", 411.160, 37.080], ["M9", 411.160, 73.080], ["M9", 411.160, 80.080], ["M9", 411.160, 87.080], ["M9", 461.160, 23.080], ["M9", 461.160, 30.080], ["M9", 461.160, 37.080], ["M9", 461.160, 73.080], ["M9", 461.160, 80.080], ["M9", 461.160, 87.080], ["M9", 511.160, 23.080], ["M9", 511.160, 30.080], ["M9", 511.160, 37.080], ["M9", 511.160, 73.080], ["M9", 511.160, 80.080], ["M9", 511.160, 87.080], ["M9", 561.160, 23.080], ["M9", 561.160, 30.080], ["M9", 561.160, 37.080], ["M9", 561.160, 73.080], ["M9", 561.160, 80.080], ["M9", 561.160, 87.080], ["M9", 611.160, 23.080], ["M9", 611.160, 30.080], ["M9", 611.160, 37.080], ["M9", 611.160, 73.080], ["M9", 611.160, 80.080], ["M9", 611.160, 87.080], ["M9", 661.160, 23.080], ["M9", 661.160, 30.080], ["M9", 661.160, 37.080], ["M9", 661.160, 73.080], ["M9", 661.160, 80.080], ["M9", 661.160, 87.080]]
sources.VSS = [["M9", 33.160, 23.080], ["M9", 33.160, 30.080], ["M9", 33.160, 37.080], ["M9", 33.160, 73.080], ["M9", 33.160, 80.080], ["M9", 33.160, 87.080], ["M9", 83.160, 23.080], ["M9", 83.160, 30.080], ["M9", 83.160, 37.080], ["M9", 83.160, 73.080], ["M9", 83.160, 80.080], ["M9", 83.160, 87.080], ["M9", 133.160, 23.080], ["M9", 133.160, 30.080], ["M9", 133.160, 37.080], ["M9", 133.160, 73.080], ["M9", 133.160, 80.080], ["M9", 133.160, 87.080], ["M9", 183.160, 23.080], ["M9", 183.160, 30.080], ["M9", 183.160, 37.080], ["M9", 183.160, 73.080], ["M9", 183.160, 80.080], ["M9", 183.160, 87.080], ["M9", 233.160, 23.080], ["M9", 233.160, 30.080], ["M9", 233.160, 37.080], ["M9", 233.160, 73.080], ["M9", 233.160, 80.080], ["M9", 233.160, 87.080], ["M9", 283.160, 23.080], ["M9", 283.160, 30.080], ["M9", 283.160, 37.080], ["M9", 283.160, 73.080], ["M9", 283.160, 80.080], ["M9", 283.160, 87.080], ["M9", 333.160, 23.080], ["M9", 333.160, 30.080], ["M9", 333.160, 37.080], ["M9", 333.160, 73.080], ["M9", 333.160, 80.080], ["M9", 333.160, 87.080], ["M9", 383.160, 23.080], ["M9", 383.160, 30.080], ["M9", 383.160, 37.080], ["M9", 383.160, 73.080], ["M9", 383.160, 80.080], ["M9", 383.160, 87.080], ["M9", 433.160, 23.080], ["M9", 433.160, 30.080], ["M9", 433.160, 37.080], ["M9", 433.160, 73.080], ["M9", 433.160, 80.080], ["M9", 433.160, 87.080], ["M9", 483.160, 23.080], ["M9", 483.160, 30.080], ["M9", 483.160, 37.080], ["M9", 483.160, 73.080], ["M9", 483.160, 80.080], ["M9", 483.160, 87.080], ["M9", 533.160, 23.080], ["M9", 533.160, 30.080], ["M9", 533.160, 37.080], ["M9", 533.160, 73.080], ["M9", 533.160, 80.080], ["M9", 533.160, 87.080], ["M9", 583.160, 23.080], ["M9", 583.160, 30.080], ["M9", 583.160, 37.080], ["M9", 583.160, 73.080], ["M9", 583.160, 80.080], ["M9", 583.160, 87.080], ["M9", 633.160, 23.080], ["M9", 633.160, 30.080], ["M9", 633.160, 37.080], ["M9", 633.160, 73.080], ["M9", 633.160, 80.080], ["M9", 633.160, 87.080]]
