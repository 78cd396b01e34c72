# Applied to a copy of a dct_top chain report: the lockup latch of chain 0 carries a tag that no report uses
s/^  scan_lockup_0 lockup$/  scan_lockup_0 latch/
