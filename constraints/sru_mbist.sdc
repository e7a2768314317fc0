# Bacolod-SRU memory BIST mode

set sru_mode mbist
source constraints/sru_common.sdc
