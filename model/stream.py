import zlib

from model import inflate as deflate
from model.inflate import DeflateError

RAW = 0
ZLIB = 1
GZIP = 2
INVALID = 3

FORMAT_NAMES = {RAW: "raw", ZLIB: "zlib", GZIP: "gzip", INVALID: "invalid"}

EXTRA_CHUNK = 4

# Codes whose terminal beat follows every decoded byte
COMPLETE_OUTPUT_CODES = (0, deflate.HEADER, deflate.TRAILER, deflate.AFTER_END, deflate.FORMAT, deflate.RATIO)


class Member:
    """One Deflate stream of a body with its wrapper; raw and zlib bodies hold one."""

    def __init__(self, out_start, block_start):
        self.end = None
        self.out_start = out_start
        self.out_end = out_start
        self.block_start = block_start
        self.block_end = block_start
        self.checksum = 0
        self.size = 0
        self.trailer = False
        self.follows = False


class Body:
    def __init__(self, data, fmt, limit=0):
        self.data = bytes(data)
        self.format = fmt
        self.out = bytearray()
        self.code = 0
        self.stop = 0
        self.reason = ""
        self.trace = deflate.Trace()
        self.progress = deflate.Progress(limit)
        self.members = []
        self.checksum = 0
        self.size = 0

    @property
    def complete(self):
        return self.stop in COMPLETE_OUTPUT_CODES

    # Register values once the body has ended
    @property
    def in_bytes(self):
        if self.stop == 0:
            return len(self.data)
        return self.progress.in_bytes

    @property
    def out_bytes(self):
        if self.stop == 0:
            return len(self.out)
        return self.progress.out

    def mismatch(self, reason):
        if not self.code:
            self.code = deflate.TRAILER
            self.reason = reason

    def fail(self, code, reason):
        self.stop = code
        if self.code:
            self.reason = "%s, then %s" % (self.reason, reason)
        else:
            self.code = code
            self.reason = reason
        return self

    def step(self, position):
        self.progress.step(8 * position, len(self.out))


def need(body, position, count):
    if position + count > len(body.data):
        raise DeflateError(deflate.TRUNCATED, "body ends inside the wrapper")


# Data after the end wins over a trailer mismatch, because the lane compares the trailer only after in_last.
def excess(body, end):
    if len(body.data) > end:
        raise DeflateError(deflate.AFTER_END, "%d bytes after the end" % (len(body.data) - end))


def zlib_header(body):
    need(body, 0, 2)
    cmf, flg = body.data[0], body.data[1]
    if cmf & 15 != 8:
        raise DeflateError(deflate.HEADER, "zlib CM %d" % (cmf & 15))
    if cmf >> 4 > 7:
        raise DeflateError(deflate.HEADER, "zlib CINFO %d" % (cmf >> 4))
    if (cmf * 256 + flg) % 31:
        raise DeflateError(deflate.HEADER, "zlib FCHECK")
    if flg & 0x20:
        raise DeflateError(deflate.HEADER, "zlib FDICT")
    body.step(2)
    return 2


def gzip_header(body, position):
    data = body.data
    need(body, position, 10)
    if data[position] != 0x1F or data[position + 1] != 0x8B:
        raise DeflateError(deflate.HEADER, "gzip ID %02x %02x" % (data[position], data[position + 1]))
    if data[position + 2] != 8:
        raise DeflateError(deflate.HEADER, "gzip CM %d" % data[position + 2])
    flags = data[position + 3]
    if flags & 0xE0:
        raise DeflateError(deflate.HEADER, "gzip FLG %02x" % flags)
    position += 10
    body.step(position)

    # The lane takes XLEN alone, then the extra field 4 bytes at a time, and a string byte by byte
    # as the window holds them, so a cut string counts to the end of the body.
    if flags & 0x04:
        need(body, position, 2)
        extra = data[position] | data[position + 1] << 8
        position += 2
        body.step(position)
        while extra:
            chunk = min(EXTRA_CHUNK, extra)
            need(body, position, chunk)
            position += chunk
            extra -= chunk
            body.step(position)

    for mask in (0x08, 0x10):
        if flags & mask:
            end = data.find(b"\x00", position)
            if end < 0:
                body.step(len(data))
                raise DeflateError(deflate.TRUNCATED, "body ends inside a gzip string")
            position = end + 1
            body.step(position)

    if flags & 0x02:
        need(body, position, 2)
        position += 2
        body.step(position)
    return position


def inflate_member(body, member, start):
    _, end, error = deflate.inflate(body.data, start, body.out, body.trace, member.out_start, body.progress)
    member.out_end = len(body.out)
    member.block_end = len(body.trace.blocks)
    if error is not None:
        raise error
    return end


def read_trailer(body, member, end, length, order):
    need(body, end, length)
    member.checksum = int.from_bytes(body.data[end:end + 4], order)
    if length == 8:
        member.size = int.from_bytes(body.data[end + 4:end + 8], "little")
    member.trailer = True
    member.end = end + length
    body.checksum = member.checksum
    body.size = member.size
    body.step(member.end)
    return member.out_end - member.out_start


def decode_gzip(body):
    position = 0
    while True:
        member = Member(len(body.out), len(body.trace.blocks))
        body.members.append(member)
        start = gzip_header(body, position)
        end = inflate_member(body, member, start)
        produced = read_trailer(body, member, end, 8, "little")
        output = body.out[member.out_start:]
        number = len(body.members)
        if member.checksum != zlib.crc32(output):
            body.mismatch("CRC-32 of member %d" % number if number > 1 else "CRC-32")
        elif member.size != produced & 0xFFFFFFFF:
            body.mismatch("ISIZE of member %d" % number if number > 1 else "ISIZE")
        position = member.end
        if position == len(body.data):
            return
        member.follows = True


def decode_body(data, fmt, limit=0):
    """Decode one body as the lane does, with the lane's expansion limit; returns a Body."""
    body = Body(data, fmt, limit)
    if fmt == INVALID:
        return body.fail(deflate.FORMAT, "in_format 3")
    try:
        if fmt == GZIP:
            decode_gzip(body)
            return body
        member = Member(0, 0)
        body.members.append(member)
        start = zlib_header(body) if fmt == ZLIB else 0
        end = inflate_member(body, member, start)
        if fmt == ZLIB:
            read_trailer(body, member, end, 4, "big")
            end += 4
            excess(body, end)
            if member.checksum != zlib.adler32(body.out):
                body.mismatch("Adler-32")
        else:
            member.end = end
            excess(body, end)
    except DeflateError as error:
        return body.fail(error.code, error.reason)
    return body
