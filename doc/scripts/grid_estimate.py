#!/usr/bin/env python3
# Static drop of the top's supply mesh over the partitions

# Solves one rail as a resistor mesh: nodes where the top's M8 rows (10.08 um
# pitch) cross its M9 columns (12.5 um), M7 straps (5.4 um over a partition,
# 10.8 um elsewhere) in parallel with M9, and each partition's M6 stripes
# (5.4 um) in parallel with M8 over that partition. Each partition's current
# is spread evenly over its outline; the bumps, 50 um apart on the rail, are
# held at the supply. The figures feed the table in doc/specification.rst.

import numpy as np

VOLTS = 0.7
DIE_WIDTH, DIE_HEIGHT = 664.416, 110.16
M9_PITCH, M8_PITCH = 12.5, 10.08
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
PARTITION_Y = (12.96, 97.2)
PARTITIONS = {
    "u_slice0": (47.088, 117.072, 38.67),
    "u_slice1": (169.344, 117.072, 38.67),
    "u_drain": (291.6, 126.144, 86.25),
    "u_slice2": (422.928, 117.072, 38.67),
    "u_slice3": (545.184, 117.072, 38.67),
}
BUMP_X = [11.16 + 50 * column for column in range(14)]
BUMP_Y = (23.08, 30.08, 37.08, 73.08, 80.08, 87.08)


def inside(x, y):
    return any(left <= x <= left + width and PARTITION_Y[0] <= y <= PARTITION_Y[1]
               for left, width, _ in PARTITIONS.values())


def solve(with_lower_layers):
    xs = np.array([11.16 + M9_PITCH * k for k in range(-1, 60) if 0 < 11.16 + M9_PITCH * k < DIE_WIDTH])
    ys = np.arange(4.0, DIE_HEIGHT, M8_PITCH)
    columns, rows = len(xs), len(ys)

    # Conductance of one mesh segment on each layer
    m8 = 2.0 / (SHEET["M8"] * M9_PITCH)
    m9 = 2.0 / (SHEET["M9"] * M8_PITCH)
    m6 = (M8_PITCH / 5.4) * 0.288 / (SHEET["M6"] * M9_PITCH)
    m7_over = (M9_PITCH / 5.4) * 0.544 / (SHEET["M7"] * M8_PITCH)
    m7_between = (M9_PITCH / 10.8) * 0.544 / (SHEET["M7"] * M8_PITCH)

    # Spread each partition's current over its outline
    current = np.zeros((columns, rows))
    for left, width, milliwatts in PARTITIONS.values():
        amperes = milliwatts * 1e-3 / VOLTS
        for i, x in enumerate(xs):
            for j, y in enumerate(ys):
                dx = max(0.0, min(x + M9_PITCH / 2, left + width) - max(x - M9_PITCH / 2, left))
                dy = max(0.0, min(y + M8_PITCH / 2, PARTITION_Y[1]) - max(y - M8_PITCH / 2, PARTITION_Y[0]))
                current[i, j] += amperes * dx * dy / (width * (PARTITION_Y[1] - PARTITION_Y[0]))

    # Hold the bump nodes at the supply
    held = np.zeros((columns, rows), bool)
    for x in BUMP_X:
        for y in BUMP_Y:
            held[np.argmin(abs(xs - x)), np.argmin(abs(ys - y))] = True

    size = columns * rows
    matrix = np.zeros((size, size))
    load = np.zeros(size)
    for i in range(columns):
        for j in range(rows):
            node = i * rows + j
            if held[i, j]:
                matrix[node, node] = 1.0
                continue
            for ii, jj in ((i - 1, j), (i + 1, j), (i, j - 1), (i, j + 1)):
                if not (0 <= ii < columns and 0 <= jj < rows):
                    continue
                middle = ((xs[i] + xs[ii]) / 2, (ys[j] + ys[jj]) / 2)
                if jj == j:
                    conductance = m8 + (m6 if with_lower_layers and inside(*middle) else 0.0)
                else:
                    strap = m7_over if inside(*middle) else m7_between
                    conductance = m9 + (strap if with_lower_layers else 0.0)
                matrix[node, node] += conductance
                matrix[node, ii * rows + jj] -= conductance
            load[node] = current[i, j]
    drop = np.linalg.solve(matrix, load).reshape(columns, rows)
    return xs, ys, drop


for with_lower_layers in (False, True):
    xs, ys, drop = solve(with_lower_layers)
    print("mesh", "M6 to M9" if with_lower_layers else "M8 and M9 alone")
    for name, (left, width, _) in PARTITIONS.items():
        worst = max(drop[i, j] for i, x in enumerate(xs) for j, y in enumerate(ys)
                    if left <= x <= left + width and PARTITION_Y[0] <= y <= PARTITION_Y[1])
        print(f"  {name:9s} {worst * 1e3:5.2f} mV {worst / VOLTS * 100:5.2f} %")
