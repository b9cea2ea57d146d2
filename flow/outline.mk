# written by flow/floorplan.py from the synthesized netlists; rerun it when the netlists change
# slice: 22468 cells of 4282.5 um2 with scan flops, SRAMs 1170.4 um2, utilization 52.0%
# tracker: 18621 cells of 3031.4 um2 with scan flops, utilization 49.6%
# top: 7081 cells of 1522.1 um2 with scan flops, 11.3% of the core outside the partitions
# channels 10.848, 10.848, 10.848, 10.848 um, south band 10.368 um

export SLICE_WIDTH = 161.838
export SLICE_HEIGHT = 64.8
export TRACKER_WIDTH = 161.838
export TRACKER_HEIGHT = 37.8
export TOP_WIDTH = 176.64
export TOP_HEIGHT = 353.28
export TOP_CORE_AREA = 1.08 1.08 176.094 352.62
export TOP_TRACKER_ORIGIN = 12.096 312.96
export TOP_SLICE_ORIGINS = 12.096 237.312 12.096 161.664 12.096 86.016 12.096 10.368
export M6_BAND_PERIOD = 6.144
export M6_BAND_WIDTH = 2.048
export M6_BAND_OFFSET = 1.408
export SLICE_TARGET_UTILIZATION = 0.52
export TRACKER_TARGET_UTILIZATION = 0.5
export CHANNEL_MAX = 12
