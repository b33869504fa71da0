# Floorplan tables for signoff_cdc_good

# The FIFO's flip-flops and the wide RAM get a box away from where the
# placer puts them without a floorplan, so that every one of them is outside
REGIONS = [
    ("fifo", 10, 60, 30, 80, ["fifo."], None),
    ("wide", 10, 60, 40, 84, ["wide."], None),
]
LOGIC = {"TRELLIS_FF", "DP16KD"}
RAM = "DP16KD"
RAM_SITES = None
RAM_MOVES = None
