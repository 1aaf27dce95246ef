// Bench size defaults

// A size file listed ahead of the bench, such as bench_size_c4.sv, defines these first. Without one the bench
// is the base's.
`ifndef CORNICE_BENCH_SIZE_SVH
`define CORNICE_BENCH_SIZE_SVH

`ifndef CORNICE_BENCH_CONTEXTS
`define CORNICE_BENCH_CONTEXTS 5
`endif

`ifndef CORNICE_BENCH_TOP
`define CORNICE_BENCH_TOP cornice
`endif

`ifndef CORNICE_BENCH_PARTITION
`define CORNICE_BENCH_PARTITION endpoint_partition
`endif

`endif
