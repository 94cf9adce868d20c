# ATC_TABLE
$(eval $(call partition,atc_table))
