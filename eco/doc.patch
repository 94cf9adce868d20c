--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -20,7 +20,7 @@
 86:62         base       media granule of ``first`` (media address bits 45:21)
 87            read       reads allowed
 88            write      writes allowed
-89            wdis       write-disable, stored and reported, not enforced in the base design
+89            wdis       write-disable, the extent refuses every RwD header
 101:90        id         extent ID
 102           present    table entries only; zero in an unused table slot
 111:103       reserved   written as zero
@@ -48,7 +48,7 @@
 Code   Name          Meaning on a media port (``m*_status``, ``mc_*_status``)
 =====  ============  ==============================================================
 0      ok            translated; the address is the media address
-1      violation     the extent lacks the right: read for Req, write for RwD
+1      violation     the extent lacks the right (read for Req, write for RwD), or an RwD header hits a write-disabled extent
 2      unmapped      no extent of the head's host covers the granule
 3      uncorrected   the table read an uncorrectable entry or key
 =====  ============  ==============================================================
@@ -57,6 +57,18 @@
 Tag and opcode always pass through unchanged.
 Every Req header is a read access and every RwD header a write access.
 
+Write-disabled extents
+~~~~~~~~~~~~~~~~~~~~~~
+
+An RwD header whose granule lies in an extent with ``wdis`` set leaves with status violation and media address zero,
+whatever its opcode and whether or not the extent has the write right.
+It takes the same cycles as any other header, so a hit leaves exactly four cycles after ``hd_rwd_valid`` at the slice and eight cycles after it is taken at the top.
+A Req header to the same extent is a read and is not affected by ``wdis``.
+It leaves with status ok and its media address when the extent has the read right, and with status violation otherwise.
+The opcode is never decoded, so no Req header counts as a write.
+
+No RwD header leaves ok from a write-disabled extent, so ``st_wd_write`` stays low and every ``WDIS_COUNT`` register reads zero.
+
 Slice partition (``atc_slice``)
 -------------------------------
 
@@ -94,7 +106,7 @@
 dn_data            in      128     fill: the entry; release: the media interval
 dn_status          in      2       fill: 0 found, 2 unmapped, 3 uncorrected
 st_ecc_error       out     2       syndrome events, bit 0 Req copy, bit 1 RwD copy (see below)
-st_wd_write        out     1       one-cycle pulse with each RwD header that leaves ok from a write-disabled extent
+st_wd_write        out     1       always low, since a write-disabled extent refuses every RwD header
 =================  ======  ======  ==================================================
 
 While ``mc_*_valid`` is low, the other ``mc_*`` outputs hold the last header that left, and they are zero after a reset.
@@ -494,7 +506,7 @@
 0x03C    RDATA3       RO      core  bits 127:96
 0x040    ECC_COUNT0   RO      core  syndrome errors seen by slice 0, 16 bits, saturating;
 0x044    ECC_COUNT1   RO      core  slice 1, and so on to 0x04C
-0x050    WDIS_COUNT0  RO      core  writes translated from a write-disabled extent by slice 0, 16 bits, saturating;
+0x050    WDIS_COUNT0  RO      core  writes translated from a write-disabled extent by slice 0, 16 bits, reads zero since such writes are refused;
                                     0x054 to 0x05C for slices 1 to 3
 =======  ===========  ======  ====  ==============================================================
 
@@ -625,6 +637,11 @@
 - Removing an extent from a list does not clear cached copies. Only the
   release does, so firmware must remove the extent from every host's list
   before it writes the release.
+- The same holds for the rights of an extent. Firmware sets ``wdis`` by
+  rewriting the entry under walk-hold and then releasing the extent's media
+  interval. An RwD header to the extent accepted after ``fw_release_done`` is
+  refused. One accepted before it may be translated through the old cached
+  copy or refused, and either outcome is correct.
 - A release while ``fw_release_busy`` is high is refused, and its COMMAND write
   completes with SLVERR. The completion of the release that is busy is never
   reported as the completion of the refused one.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -57,9 +57,11 @@
 with the right leaves with status ok and its media address. One without the
 right leaves with status violation and address zero. A header whose granule
 no extent of its host covers leaves with status unmapped, and one whose table
-entry could not be corrected leaves with status uncorrected. In the base
-design a write that hits a write-disabled extent is translated as usual and
-reported on ``st_wd_write``, which the register block counts.
+entry could not be corrected leaves with status uncorrected. A write that hits
+an extent with the write-disable bit set also leaves with status violation
+and address zero, while a read of that extent is translated as usual. No
+write therefore leaves ok from a write-disabled extent, and ``st_wd_write``,
+which reported such writes before the write-disable ECO, stays low.
 
 Lookup pipeline
 ---------------
@@ -401,6 +403,12 @@
 violation condition there, keeps the slice's outline, pins and hit latency,
 and leaves at least 98% of its placed instances where they are.
 
+We take ``is_write`` as the channel, because every RwD header is a write and
+every Req header a read, and the opcode is never decoded. The RwD check
+becomes ``write and not write_disable``, which a spare inverter and a
+two-input gate build, and the Req check does not change. The
+``st_wd_write`` logic is left in place and can no longer fire.
+
 Verification
 ------------
 
