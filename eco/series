group-clear-rtl.patch
group-clear-bench.patch
outcomes-bench.patch
group-clear-reset-bench.patch
model-start-bench.patch
deskew-outcomes-bench.patch
read-skip-bench.patch
