set sdc_mode capture
source constraints/willow_top/common.sdc
