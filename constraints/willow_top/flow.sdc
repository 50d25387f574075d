set sdc_mode flow
source constraints/willow_top/common.sdc
