# Floorplan tables for signoff_cdc_good, around its seed 1 placement

# nextpnr places the FIFO's flip-flops in X 60 to 65, Y 2 to 7 with seed 1,
# and the wide RAM on the site listed in signoff_ram_sites.txt
REGIONS = [
    ("fifo", 56, 0, 70, 12, ["fifo."], None),
]
LOGIC = {"TRELLIS_FF", "DP16KD"}
RAM = "DP16KD"
RAM_SITES = "tests/cases/signoff_ram_sites.txt"
RAM_MOVES = None
