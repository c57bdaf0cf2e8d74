// ------------------------------------------------------------------------------
// lockstep_release60.sv
// Lockstep names of release 6.0 against release 5.0
// ------------------------------------------------------------------------------

`define LOCKSTEP_REFERENCE    release50_kava_rbe
`define LOCKSTEP_INSTANCE     u_release50
`define LOCKSTEP_NEW_RELEASE  "release 6.0"
`define LOCKSTEP_OLD_RELEASE  "release 5.0"
