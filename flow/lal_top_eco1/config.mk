# the stock finish and GDS stages on the changed top, with the top's own settings
include $(dir $(lastword $(MAKEFILE_LIST)))../lal_top/config.mk
