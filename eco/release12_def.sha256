65e9be88c1c6b835348b392ba790656aafe8a996e7ebdabfaac2dc7abe241486  release 1.2 routed top (commit 2a57f5d), hussar_mgm.def from the DIEAREA line on
