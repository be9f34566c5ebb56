--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -274,11 +274,28 @@
 Bytes left in the plane's last beat after the byte that completes sample 1023 are padding. These cases are
 format errors: a reserved kind, a run that would pass sample 1023, whole beats after the beat that
 completes sample 1023, and a code that ends before sample 1023 (including an enabled plane of length zero
-and a plane that ``s_axis_tlast`` cuts short). On a format error the plane's samples from the failing
-position to 1023 are zero, where the failing position is the first sample of a reserved or overlong run,
-or the first sample whose byte is missing. The plane's flag in ``err_flags`` is set, the rest of the
-plane's beats in the record are discarded, and the next tile decodes normally. Whole beats after sample
-1023 set the flag without changing any sample.
+and a plane that ``s_axis_tlast`` cuts short). The failing position is the first sample of a reserved
+or overlong run, or the first sample whose byte is missing.
+
+On a format error the plane's samples from the failing position to 1023 are filled as the table below
+gives for each release.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Release
+     - Each sample from the failing position to 1023
+   * - 1.1
+     - Zero
+   * - 1.2 (ECO 1) and later
+     - Equals the sample at p - 32 of the same tile, as in a copy run; row 0 reads zeros
+
+From release 1.2 on, each column therefore repeats its last good sample down to row 31, and a column
+whose row 0 sample is at or after the failing position is zero in every row. For example, a reserved
+header at sample 300 (row 9, column 12) gives samples 300 to 319 the values of samples 268 to 287, and
+samples 320 to 331 the values of samples 288 to 299. The plane's flag in ``err_flags`` is set, the rest
+of the plane's beats in the record are discarded, and the next tile decodes normally. Whole beats after
+sample 1023 set the flag without changing any sample.
 
 Tile requests and band order
 ----------------------------
