import zlib

from model import inflate as deflate
from model.inflate import DeflateError

RAW = 0
ZLIB = 1
GZIP = 2
INVALID = 3

FORMAT_NAMES = {RAW: "raw", ZLIB: "zlib", GZIP: "gzip", INVALID: "invalid"}

# Codes whose terminal beat follows every decoded byte
COMPLETE_OUTPUT_CODES = (0, deflate.HEADER, deflate.TRAILER, deflate.AFTER_END, deflate.FORMAT)


class Body:
    def __init__(self, data, fmt):
        self.data = bytes(data)
        self.format = fmt
        self.out = bytearray()
        self.code = 0
        self.reason = ""
        self.trace = deflate.Trace()
        self.deflate_start = None
        self.checksum = 0
        self.size = 0

    @property
    def complete(self):
        return self.code in COMPLETE_OUTPUT_CODES

    def fail(self, code, reason):
        self.code = code
        self.reason = reason
        return self


def need(body, position, count):
    if position + count > len(body.data):
        raise DeflateError(deflate.TRUNCATED, "body ends inside the wrapper")


# Data after the end wins over a trailer mismatch: the lane compares the trailer only after in_last.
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
    return 2


def gzip_header(body):
    data = body.data
    need(body, 0, 10)
    if data[0] != 0x1F or data[1] != 0x8B:
        raise DeflateError(deflate.HEADER, "gzip ID %02x %02x" % (data[0], data[1]))
    if data[2] != 8:
        raise DeflateError(deflate.HEADER, "gzip CM %d" % data[2])
    flags = data[3]
    if flags & 0xE0:
        raise DeflateError(deflate.HEADER, "gzip FLG %02x" % flags)
    position = 10

    if flags & 0x04:
        need(body, position, 2)
        extra = data[position] | data[position + 1] << 8
        need(body, position + 2, extra)
        position += 2 + extra

    for mask in (0x08, 0x10):
        if flags & mask:
            end = data.find(b"\x00", position)
            if end < 0:
                raise DeflateError(deflate.TRUNCATED, "body ends inside a gzip string")
            position = end + 1

    if flags & 0x02:
        need(body, position, 2)
        position += 2
    return position


def decode_body(data, fmt):
    """Decode one body as the lane does; returns a Body."""
    body = Body(data, fmt)
    if fmt == INVALID:
        return body.fail(deflate.FORMAT, "in_format 3")
    try:
        if fmt == ZLIB:
            start = zlib_header(body)
        elif fmt == GZIP:
            start = gzip_header(body)
        else:
            start = 0
    except DeflateError as error:
        return body.fail(error.code, error.reason)

    body.deflate_start = start
    _, end, error = deflate.inflate(body.data, start, body.out, body.trace)
    if error is not None:
        return body.fail(error.code, error.reason)

    try:
        if fmt == ZLIB:
            need(body, end, 4)
            body.checksum = int.from_bytes(body.data[end:end + 4], "big")
            end += 4
            excess(body, end)
            if body.checksum != zlib.adler32(body.out):
                return body.fail(deflate.TRAILER, "Adler-32")
        elif fmt == GZIP:
            need(body, end, 8)
            body.checksum = int.from_bytes(body.data[end:end + 4], "little")
            body.size = int.from_bytes(body.data[end + 4:end + 8], "little")
            end += 8
            excess(body, end)
            if body.checksum != zlib.crc32(body.out):
                return body.fail(deflate.TRAILER, "CRC-32")
            if body.size != len(body.out) & 0xFFFFFFFF:
                return body.fail(deflate.TRAILER, "ISIZE")
    except DeflateError as error:
        return body.fail(error.code, error.reason)

    try:
        excess(body, end)
    except DeflateError as error:
        return body.fail(error.code, error.reason)
    return body
