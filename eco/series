group-clear-rtl.patch
group-clear-bench.patch
outcomes-bench.patch
