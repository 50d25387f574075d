set sdc_mode func
source constraints/willow_top/common.sdc
