#!/usr/bin/env python3
"""Write the eco-count bad input: a base row of inverters and an ECO of it that
moves 150, resizes 30, removes 20 and adds 10 of them (210 changes)."""

import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
HEADER = """# {title}; written by make_eco_count_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_count_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3500 BY 1 STEP 54 0 ;
"""


def write(name, title, cells):
    with open(os.path.join(FOLDER, name), "w") as handle:
        handle.write(HEADER.format(title=title))
        handle.write(f"COMPONENTS {len(cells)} ;\n")
        for cell, master, x in cells:
            handle.write(f"  - {cell} {master} + PLACED ( {x} 1080 ) N ;\n")
        handle.write("END COMPONENTS\nEND DESIGN\n")


base = [(f"u_inv{index}", "INVx1_ASAP7_75t_R", 1080 + index * 540) for index in range(250)]
eco = []
for cell, master, x in base:
    index = int(cell[5:])
    if index < 150:
        eco.append((cell, master, x + 54))
    elif index < 180:
        eco.append((cell, "INVx2_ASAP7_75t_R", x))
    elif index < 200:
        continue
    else:
        eco.append((cell, master, x))
eco += [(f"u_spare{index}", "INVx1_ASAP7_75t_R", 150000 + index * 540) for index in range(10)]

write("eco_count_base.def", "eco-count base: 250 inverters in a row", base)
write("eco_count_changed.def", "eco-count ECO: 150 moved, 30 resized, 20 removed, 10 added", eco)
