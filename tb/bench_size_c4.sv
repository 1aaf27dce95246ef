// Four-context bench size

// List this file first among a bench's files, ahead of the models that read the macros.
`define CORNICE_BENCH_CONTEXTS 4
`define CORNICE_BENCH_TOP cornice_c4
`define CORNICE_BENCH_PARTITION endpoint_partition_c4
