# Revision B's outline: the base die less the north strip that the HBM controller takes (12% of its height)

# the base's 222,000 um2 less 12%
[[goal]]
figure = "die_area_um2"
max = 195360

# 350.364 um less the 42.044 um strip
[[goal]]
figure = "die_height_um"
max = 308.32
