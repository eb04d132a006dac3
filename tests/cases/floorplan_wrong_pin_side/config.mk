include flow/dsu_partition/config.mk

# Data pins on the south edge, away from the spine.
export DATA_PIN_EDGE = bottom
