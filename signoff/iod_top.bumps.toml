# Bump feed points of the top, written by flow/scripts/bump_sources.py
# from the final DEF; each rail's bumps are 50 um apart, three points a pad
[power]
sources.VDD = [["M9", 10.760, 23.080], ["M9", 10.760, 30.080], ["M9", 10.760, 37.080], ["M9", 10.760, 73.080], ["M9", 10.760, 80.080], ["M9", 10.760, 87.080], ["M9", 60.760, 23.080], ["M9", 60.760, 30.080], ["M9", 60.760, 37.080], ["M9", 60.760, 73.080], ["M9", 60.760, 80.080], ["M9", 60.760, 87.080], ["M9", 110.760, 23.080], ["M9", 110.760, 30.080], ["M9", 110.760, 37.080], ["M9", 110.760, 73.080], ["M9", 110.760, 80.080], ["M9", 110.760, 87.080], ["M9", 160.760, 23.080], ["M9", 160.760, 30.080], ["M9", 160.760, 37.080], ["M9", 160.760, 73.080], ["M9", 160.760, 80.080], ["M9", 160.760, 87.080], ["M9", 210.760, 23.080], ["M9", 210.760, 30.080], ["M9", 210.760, 37.080], ["M9", 210.760, 73.080], ["M9", 210.760, 80.080], ["M9", 210.760, 87.080], ["M9", 260.760, 23.080], ["M9", 260.760, 30.080], ["M9", 260.760, 37.080], ["M9", 260.760, 73.080], ["M9", 260.760, 80.080], ["M9", 260.760, 87.080], ["M9", 310.760, 23.080], ["M9", 310.760, 30.080], ["M9", 310.760, 37.080], ["M9", 310.760, 73.080], ["M9", 310.760, 80.080], ["M9", 310.760, 87.080], ["M9", 360.760, 23.080], ["M9", 360.760, 30.080], ["M9", 360.760, 37.080], ["M9", 360.760, 73.080], ["M9", 360.760, 80.080], ["M9", 360.760, 87.080], ["M9", 410.760, 23.080], ["M9", 410.760, 30.080], ["M9", 410.760, 37.080], ["M9", 410.760, 73.080], ["M9", 410.760, 80.080], ["M9", 410.760, 87.080], ["M9", 460.760, 23.080], ["M9", 460.760, 30.080], ["M9", 460.760, 37.080], ["M9", 460.760, 73.080], ["M9", 460.760, 80.080], ["M9", 460.760, 87.080], ["M9", 510.760, 23.080], ["M9", 510.760, 30.080], ["M9", 510.760, 37.080], ["M9", 510.760, 73.080], ["M9", 510.760, 80.080], ["M9", 510.760, 87.080], ["M9", 560.760, 23.080], ["M9", 560.760, 30.080], ["M9", 560.760, 37.080], ["M9", 560.760, 73.080], ["M9", 560.760, 80.080], ["M9", 560.760, 87.080], ["M9", 610.760, 23.080], ["M9", 610.760, 30.080], ["M9", 610.760, 37.080], ["M9", 610.760, 73.080], ["M9", 610.760, 80.080], ["M9", 610.760, 87.080], ["M9", 660.760, 23.080], ["M9", 660.760, 30.080], ["M9", 660.760, 37.080], ["M9", 660.760, 73.080], ["M9", 660.760, 80.080], ["M9", 660.760, 87.080]]
sources.VSS = [["M9", 33.160, 23.080], ["M9", 33.160, 30.080], ["M9", 33.160, 37.080], ["M9", 33.160, 73.080], ["M9", 33.160, 80.080], ["M9", 33.160, 87.080], ["M9", 83.160, 23.080], ["M9", 83.160, 30.080], ["M9", 83.160, 37.080], ["M9", 83.160, 73.080], ["M9", 83.160, 80.080], ["M9", 83.160, 87.080], ["M9", 133.160, 23.080], ["M9", 133.160, 30.080], ["M9", 133.160, 37.080], ["M9", 133.160, 73.080], ["M9", 133.160, 80.080], ["M9", 133.160, 87.080], ["M9", 183.160, 23.080], ["M9", 183.160, 30.080], ["M9", 183.160, 37.080], ["M9", 183.160, 73.080], ["M9", 183.160, 80.080], ["M9", 183.160, 87.080], ["M9", 233.160, 23.080], ["M9", 233.160, 30.080], ["M9", 233.160, 37.080], ["M9", 233.160, 73.080], ["M9", 233.160, 80.080], ["M9", 233.160, 87.080], ["M9", 283.160, 23.080], ["M9", 283.160, 30.080], ["M9", 283.160, 37.080], ["M9", 283.160, 73.080], ["M9", 283.160, 80.080], ["M9", 283.160, 87.080], ["M9", 333.160, 23.080], ["M9", 333.160, 30.080], ["M9", 333.160, 37.080], ["M9", 333.160, 73.080], ["M9", 333.160, 80.080], ["M9", 333.160, 87.080], ["M9", 383.160, 23.080], ["M9", 383.160, 30.080], ["M9", 383.160, 37.080], ["M9", 383.160, 73.080], ["M9", 383.160, 80.080], ["M9", 383.160, 87.080], ["M9", 433.160, 23.080], ["M9", 433.160, 30.080], ["M9", 433.160, 37.080], ["M9", 433.160, 73.080], ["M9", 433.160, 80.080], ["M9", 433.160, 87.080], ["M9", 483.160, 23.080], ["M9", 483.160, 30.080], ["M9", 483.160, 37.080], ["M9", 483.160, 73.080], ["M9", 483.160, 80.080], ["M9", 483.160, 87.080], ["M9", 533.160, 23.080], ["M9", 533.160, 30.080], ["M9", 533.160, 37.080], ["M9", 533.160, 73.080], ["M9", 533.160, 80.080], ["M9", 533.160, 87.080], ["M9", 583.160, 23.080], ["M9", 583.160, 30.080], ["M9", 583.160, 37.080], ["M9", 583.160, 73.080], ["M9", 583.160, 80.080], ["M9", 583.160, 87.080], ["M9", 633.160, 23.080], ["M9", 633.160, 30.080], ["M9", 633.160, 37.080], ["M9", 633.160, 73.080], ["M9", 633.160, 80.080], ["M9", 633.160, 87.080]]
