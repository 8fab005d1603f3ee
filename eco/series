group-clear-rtl.patch
