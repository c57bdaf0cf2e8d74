// ------------------------------------------------------------------------------
// lockstep_release61.sv
// Lockstep names of release 6.1 against release 6.0
// ------------------------------------------------------------------------------

`define LOCKSTEP_REFERENCE    release60_kava_rbe
`define LOCKSTEP_INSTANCE     u_release60
`define LOCKSTEP_NEW_RELEASE  "release 6.1"
`define LOCKSTEP_OLD_RELEASE  "release 6.0"
