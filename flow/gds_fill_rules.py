import json
import sys

source, target = sys.argv[1:3]
rules = json.load(open(source))

# The platform's single 2 x 5 um shape leaves Metal1 and Metal2 under their 35% global minimum
# (M1.j, Mn.j), and the east windows under 25% (M1Fil.h), because it fits neither large open
# areas nor the gap between two Metal1 rails. These two metals therefore try a 5 um square
# first, then the platform's shape, then 1.2 um strips, which fit between the rails over
# filler cells. Spacings stay the platform's. Metal3 to Metal5 already sit near 50%, and a
# denser fill would take them towards their 60% maximum (Mn.k).
for metal in ["Metal1", "Metal2"]:
    shapes = rules["layers"][metal]["non-opc"]
    shapes["width"] = [5.0] + shapes["width"] + [5.0, 1.2]
    shapes["height"] = [5.0] + shapes["height"] + [1.2, 5.0]

# On the routed chip Metal2 reached only 27% overall and Metal2 and Metal3 stayed under 25% in
# several 800 um windows around the SRAM column (M2.j, M2Fil.h, M3Fil.h). Both layers therefore
# keep 0.45 um from wires and from other fill, against the kit's 0.42 um minimum (M2Fil.b, c),
# and fall back to strips and squares of 1 um, the kit's minimum fill width.
for metal in ["Metal2", "Metal3"]:
    shapes = rules["layers"][metal]["non-opc"]
    shapes["width"] = [5.0, 5.0, 2.0, 5.0, 1.0, 2.0, 1.0, 1.0]
    shapes["height"] = [5.0, 2.0, 5.0, 1.0, 5.0, 1.0, 2.0, 1.0]
    shapes["space_to_fill"] = 0.45
    shapes["space_to_non_fill"] = 0.45

# Metal4 carries the vertical signal wires, between which the platform's 5 x 2 um shape rarely
# fits. With that shape alone the 800 um window over the SRAM column, (400, 1200) to
# (1200, 2000), held 24.7% (M4Fil.h, run R13); the 1 um squares and strips of Metal2 and
# Metal3 at their 0.45 um spacing took global Metal4 from 46.1% to over its 60% maximum (M4.k,
# R14). Metal4 therefore keeps the platform's shape and spacings and adds only the upright
# 2 x 5 um shape and 1 um strips each way: global Metal4 49.1%, windows 30.0% to 53.9% (run
# R15, on R13's layout).
shapes = rules["layers"]["Metal4"]["non-opc"]
shapes["width"] = shapes["width"] + [2.0, 5.0, 1.0]
shapes["height"] = shapes["height"] + [5.0, 1.0, 5.0]

json.dump(rules, open(target, "w"), indent=2)
