// Bad case of the revision checks: the RTL at revision 0x12, checked against the release's
`define MUSKIE_REVISION 8'h12
